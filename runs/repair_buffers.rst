==============
Repair buffers
==============

The routed base of the first freeze (layout of commit a16fdaf) held 10,606
buffers and inverters that placement and the repairs put in, besides the
clock tree. Each was timed at the slow corner on the sign-off parasitics of
that run, with the functional constraints at 115.2 and 111.36 MHz. The slack
given is the worst setup slack through the cell's output, and the class is
that of the worst path through it.

Most ``rebuffer*`` cells come from timing-driven global placement, which keeps
its own buffering (8,313 cells right after it). The repair before the tree
left 7,768, and the repair after the tree 7,625.

.. list-table:: Repair cells of the first routed base
   :header-rows: 1
   :widths: 22 8 46 14 10

   * - Kind
     - Count
     - By class
     - Slack at 115.2 MHz
     - Worst at 111.36 MHz
   * - rebuffer, buffer
     - 4,514
     - register to register 2,093, scan and test nets 863, tie nets 709,
       SRAM read 272, into an SRAM 239, reset recovery 216, core_clk and
       axil_clk 110, crossing bound 9, port 3
     - +0.91 to +45.92 ns
     - +1.20 ns
   * - rebuffer, inverter
     - 3,111
     - register to register 2,004, scan and test nets 402, tie nets 351,
       into an SRAM 164, core_clk and axil_clk 101, SRAM read 72, port 15,
       crossing bound 2
     - +0.84 to +45.72 ns
     - +1.13 ns
   * - fanout, load_slew, max_cap
     - 1,335
     - register to register 806, scan and test nets 343, reset recovery 78,
       core_clk and axil_clk 49, into an SRAM 38, tie nets 16, crossing
       bound 5
     - +0.83 to +45.82 ns
     - +1.12 ns
   * - hold
     - 1,467
     - register to register 803, core_clk and axil_clk 383, into an SRAM
       213, port 35, crossing bound 27, scan and test nets 6
     - +1.60 to +46.22 ns
     - +1.89 ns
   * - input, output
     - 179
     - port 140, into an SRAM 21, crossing bound 9, scan and test nets 9
     - +2.00 to +24.33 ns
     - +2.16 ns

The scan and test nets (the scan_en tree, test_mode and the scan_out gates)
and the tie nets carry no timed path in the functional mode. The longest
series of rebuffers, 16 deep, lie on the scan_en tree (1,610 cells for 7,905
pins) and on the tie-high net of the flops without a reset (1,075 cells behind
one tie cell for 6,013 pins). Both serve the fanout limit of 8.

Whether a rule needs the chains was tried in a scratch session on the placed
layout. Removing the 2,704 rebuffers that had a rebuffer before or after them
and more than 1.0 ns of slack left 871 fanout, 843 slew and 19 capacitance
violations and a worst slack of -9.21 ns. repair_design put 2,681 buffers back,
and after repair_timing the block had 555 cells fewer at +0.86 ns against
+0.85 ns. Timing-driven placement that keeps none of its buffers gave 798
cells fewer but +0.52 ns, so it was not taken.

Flow change
===========

``flow/place.tcl`` removes, after the first repair, every rebuffer that is a
buffer in series with another rebuffer and has more than 1.0 ns of setup
slack, and then runs repair_design and repair_timing again. The list comes
from a query, and the stage stops if it is empty or a name matches nothing,
since remove_buffers without names strips every buffer. The guard was seen to
stop the stage with the margin set to 1e12 ns.

.. list-table:: First routed base, flow's own extraction
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Unchanged
     - repair_design only
     - Both repairs (taken)
   * - Rebuffers removed
     - 0
     - 2,690
     - 2,690
   * - Cells, fill left out
     - 63,431
     - 62,355
     - 62,250
   * - Standard-cell area
     - 989,458 um2
     - 977,646 um2
     - 981,846 um2
   * - Routed setup at 115.2 MHz
     - +0.88 ns
     - +0.63 ns
     - +0.94 ns
   * - Routed setup at 111.36 MHz
     - +1.17 ns
     - +0.92 ns
     - +1.23 ns
   * - Hold, slow and fast
     - +0.19 and +0.08 ns
     - +0.08 and +0.03 ns
     - +0.21 and +0.09 ns
   * - Router violations
     - 0
     - 0
     - 0

On the frozen RTL the first sign-off run with this change failed the
electrical check. Seven read data pins of PINV drove up to 166.6 fF against
their limit of 64 fF::

  fail capacitance/func/slow_1p08V_125C: 7 pins over; worst u_pinv.u_macro/A_DOUT[61] 166.6 fF (at most 64), u_pinv.u_macro/A_DOUT[63] 165.9 fF (at most 64)

The removal had taken out the rebuffers beside those pins, whose read
registers lie about 790 um to the west, and the repair does not see the
limit, because the platform's views of the 256x64 and 256x48 SRAMs give it as
a string. A rebuffer driven by an SRAM pin is now kept, and the electrical
check passes (19 of 19 items). The closed base (runs/base_closure.rst) has
2,999 rebuffers removed by the change and these repair cells left: 5,714
rebuffers (2,311 buffers and 3,403 inverters), 2,953 fanout, slew and
capacitance buffers, 1,175 hold buffers and 178 input and output buffers.

The tie-high tree and the scan_en tree stand as they are. A fanout of 8 needs
about 1,130 cells for the scan_en pins against 1,610, and a constant could be
served by more tie cells instead of buffers. Neither was tried. Each variant
above is a single run.

The constant trees were replaced later, in the placement stage
(``flow/place.tcl``, section constants at their loads). Synthesis drives the
flops' reset pins from one tie cell through a buffer tree, which repair had
grown to 1,274 tie cells and 1,126 buffers and inverters (17,337 um2) in the
release 1.0 layout. Placement now takes the trees out and gives every group
of loads a tie cell of its own beside it, each within the fanout limit of 8
and 60 um (half perimeter) of its loads. The flow's reports on the base at
the outline of the frozen RTL give 1,671 tie cells and no buffers on the
constants (12,127 um2). The scan_en tree stands as it is.
