=================
Integration notes
=================

The channel estimator is delivered as one hard block, ``che``, in four
revisions with the same outline, pins and power grid. The top level connects
it to the digital front-end (sample stream), the joint detector (result
stream) and the register interconnect (AXI4-Lite). The ports and their
budgets are given in Channel estimator interface, section Ports.

Revisions
=========

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Revision
     - core_clk
     - axil_clk
     - Made by
   * - Base
     - 111.36 MHz
     - 55.68 MHz
     - the full flow, signed off at 8.9799 ns
   * - ECO
     - 115.2 MHz
     - 57.6 MHz
     - the routed base, signed off at 8.6806 ns, with timing ECO rounds
       where it misses that period
   * - 128 MHz speed grade
     - 128 MHz
     - 64 MHz
     - two timing ECO rounds on the routed base, signed off at 7.8125 ns
   * - Low-power layout
     - 115.2 MHz
     - 57.6 MHz
     - a power-recovery ECO round on the routed base, signed off at 8.6806 ns
   * - Stepping B
     - 115.2 MHz
     - 57.6 MHz
     - its own RTL with finer clock gating, synthesized and laid out anew on
       the base's floorplan, signed off at 8.6806 ns

dfe_clk is 20.48 MHz in both. The ECO revision keeps the RTL, netlist
function, outline, pins, macros, power grid and clock tree of the base. Each
round resizes at most 2% of the instances, adds at most 400 cells and moves
at most 1,000, and is proved equivalent to the frozen netlist. The base meets
115.2 MHz as routed, so no round has been made. These two revisions therefore
deliver the same GDS, LEF, netlist and SPEF, and differ only in their
constraints and timing models. The 128 MHz speed grade is made under the same
freeze and limits by two rounds that size 12 cells in all, so its GDS, netlist
and SPEF are its own, while its LEF and pins equal the base's (the two LEF views of the record run at
91b8f9f are byte for byte the same). The flow's timer
finds that its layout also meets 111.36 and 115.2 MHz. Port budgets are the same fractions of the clock
period in every revision. The crossing, reset and scan_in bounds are 8.0 ns
in the base and the 115.2 MHz revision and 7.5 ns in the speed grade, one
core_clk period less its setup uncertainty, rounded down to 0.5 ns.

The low-power layout is the 115.2 MHz revision with cells sized down where setup slack
allows, under the same freeze. It keeps at least 0.25 ns of setup slack at the slow corner for
a later ECO on its layout, and its SRAM access power is the 115.2 MHz revision's, since the
accesses and the clock are the same. Its GDS, netlist and SPEF are its own. Its LEF equals
the base's apart from the antenna figures of nine input pins (dfe_rst_n, test_mode and seven
s_axis_tdata bits), whose nets were rerouted or whose gates were sized down. It also meets
111.36 MHz, so the 111.36 MHz stepping can take it.

Stepping B
==========

Stepping B is a drop-in replacement for the base and the 115.2 MHz revision.
Its ports, pins, pin order, outline, macro places and orientations and
supply grid are the base's, which sign-off's frozen check and the project's
floorplan comparison (make same-floorplan) hold to the base's routed
database. Its LEF equals the base's but for the antenna figures of the pins,
since its nets are routed anew. Function at the ports, the register map, the
record format and the cycle counts are the base's. Its power at the workload
is about 7 mW lower, because the register bank's code store and settings,
the lanes' multipliers outside solving and the SRAM request and read
registers are clocked only when they load new data.

Its clock tree is its own. The tree stage brings core_clk's mean insertion
delay up to the base's, so that the top's clock balancing holds for either.
Figures of the record run of make signoff at 1725e4e, at 115.2 MHz, on sign-off's
parasitics (make clock-latency):

.. list-table:: Mean clock insertion delay, ns, base and stepping B
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Corner
     - core_clk, base
     - core_clk, B
     - axil_clk, base
     - axil_clk, B
     - dfe_clk, base
     - dfe_clk, B
   * - slow_1p08V_125C
     - 2.135
     - 2.164
     - 2.120
     - 2.130
     - 2.169
     - 2.052
   * - typ_1p20V_25C
     - 1.347
     - 1.381
     - 1.344
     - 1.349
     - 1.355
     - 1.287
   * - fast_1p32V_m40C
     - 0.886
     - 0.945
     - 0.925
     - 0.923
     - 0.916
     - 0.879

Two rounds of clock edits on the routed layout hold the port registers and
the core_clk to axil_clk crossing to the base's skews. The spread of clock
arrival over the port registers and the worst crossing pair, in ps:

.. list-table:: Skew at the port registers and the crossing, ps, base and stepping B
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Corner
     - core_clk ports, base
     - core_clk ports, B
     - axil_clk ports, base
     - axil_clk ports, B
     - crossing, base
     - crossing, B
   * - slow_1p08V_125C
     - 44
     - 28
     - 34
     - 23
     - 68
     - 48
   * - typ_1p20V_25C
     - 36
     - 17
     - 15
     - 14
     - 53
     - 32
   * - fast_1p32V_m40C
     - 30
     - 18
     - 11
     - 9
     - 75
     - 33

The 43 dfe_clk port registers spread by 3.1 ps at every corner, against the
base's 4.3, 2.9 and 2.1 ps. The paths that cross are timed with these
arrivals and meet setup and hold in every revision, and the 150 ps of the
section Clocks applies to the pins.

The stepping carries 600 spare cells for later metal-only changes, named
spare_CLUSTER_INDEX, in 60 clusters of NAND, NOR, inverter, multiplexer, XOR,
AND-OR cells and one scan flop each, spread over the units in proportion to
their cells. Their inputs are tied low and their outputs are free, and the
spare flops are on no clock tree and no scan chain.

Stepping B1
===========

Stepping B1 is a drop-in replacement for stepping B. It is stepping B's
routed layout with new connections on Metal1 to Metal3 alone, made on
stepping B's spare cells, so its ports, pins, pin order, outline, macro
places, supply grid, clock tree and timing budgets are stepping B's. Only
the ID register differs, and its low byte names the stepping. The base, its
revisions and stepping B read the same ID. Its LEF holds stepping B's 238
pins, outline and obstructions, with the supply pins written first. Its
Liberty views are characterized from its own layout, so they are not
byte-equal to stepping B's.

.. list-table:: ID register (offset 0x000) by stepping
   :header-rows: 1
   :widths: 60 40

   * - Stepping
     - ID
   * - Base, 115.2 MHz revision, 128 MHz speed grade, low-power layout
     - 0x43484501
   * - Stepping B
     - 0x43484501
   * - Stepping B1
     - 0x434845B1

Clocks
======

core_clk and axil_clk enter at the south edge and dfe_clk at the west edge.
axil_clk is core_clk divided by two outside the block. At the block's pins
each rising edge of axil_clk must fall on a rising edge of core_clk, so that
axil_clk rises with every second core_clk edge. The block uses rising edges
only, and either pairing of edges is allowed.

The skew between the core_clk and axil_clk pins must stay within 150 ps in
both directions (axil_clk early or late), at every corner and for both setup
and hold. The block's constraints add 150 ps to the setup and hold
uncertainty of every path between the two clocks, so the paths that cross
between them are timed without exceptions, and no other allowance is made.

dfe_clk is asynchronous to both, and the block synchronizes everything that
crosses between it and the other two clocks.

Resets
======

Each of core_rst_n, axil_rst_n and dfe_rst_n is active low, may be asserted
at any time and must stay asserted for at least 200 ns with all three clocks
running, at power-up too. They may be released in any order, and each domain
synchronizes its own release. A reset of one domain alone is safe, as
Channel estimator specification, section Resets, describes.

- core_rst_n must be asserted together with the joint detector's input
  reset. A core reset cuts a record without m_axis_tlast, and the block sends
  no further word of it.
- axil_rst_n must be asserted together with the reset of the AXI4-Lite
  master, because a transaction in progress is abandoned.
- dfe_rst_n should be asserted whenever the front-end's stream output is
  reset. Inside a window s_axis_tuser is ignored, so a packet that the
  front-end cuts without tlast would otherwise run into the next one.
- s_axis_tready falls 2 to 3 dfe_clk cycles after core_rst_n is asserted
  and can be 1 again within 3 dfe_clk cycles of its release, and the
  front-end must hold its samples meanwhile.
- scan_en and test_mode are tied to 0 in functional mode.

Pins
====

Signal pins are on Metal3 at a 3.36 um pitch on the west and east edges and
on Metal2 at a 2.4 um pitch on the south edge. The west pins lie between CAP0
and CAP1, the east pins between OUT0 and OUT1, and the south pins between CAP1
and PINV, each group centred in its span and at least 10 um from the macros
that bound it.

The west edge carries 70 pins, the east edge 36 and the south edge 130. No
pin is on the north edge. The die is 2,030.40 by 1,277.64 um. Section Pin
order gives every pin with its place.

.. include:: pin_order.rst

Power
=====

VDD and VSS are TopMetal1 straps, 4.0 um wide, that cross the whole core from
y = 7.34 um to 1,270.30 um. Each net has 34 straps, one every 59.04 um, VSS
at x = 19.56 + 59.04 k um and VDD at x = 49.08 + 59.04 k um. Coordinates here
are the block's own, from the lower left corner of its outline. The straps
are joined to the Metal1 rails of every row and to the Metal5 stripes over the
SRAMs. The block has no power ring and no shape on TopMetal2, and its abstract
blocks Metal1 to TopMetal1 over the whole outline, apart from the pins.

The top level must feed the straps from TopMetal2 as the table gives.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Item
     - Requirement
   * - Straps
     - TopMetal2, west to east across the whole outline, VDD and VSS in turn
   * - Width
     - 10.0 um
   * - Centre lines
     - VDD at y = 60 + 120 k um for k = 0 to 10 and VSS at y = 120 + 120 k um
       for k = 0 to 9
   * - Vias
     - an array of TopVia2 cuts at every crossing with a TopMetal1 strap of
       the same net (374 on VDD, 340 on VSS), two cuts across the TopMetal1
       strap by five along the TopMetal2 strap, 0.9 um at a 1.96 um pitch

This feed puts a via array on every TopMetal1 strap each 120 um and takes a
sixth of TopMetal2 over the block. The rest of TopMetal2 over the block is the
top's, for its own wiring and for fill to the layer's density rule.

Static IR drop within the block is held to 3% of the supply on each net. The
block's figure assumes exactly the feed above, with each crossing an ideal
source on TopMetal1. Fewer straps, other centre lines or fewer cuts call for a
new analysis. The drop in the top's grid and in the TopVia2 arrays adds to the
block's figure and must come out of the chip's budget separately.

With that feed, the sign-off run of the closed base (runs/base_closure.rst) gives a
drop of 0.42 mV (0.035%) at 35.9 mW. The 374 VDD crossings carry 29.9 mA, at most
0.26 mA each, and the 340 VSS crossings at most 0.25 mA each (``make
current-density``); the most loaded grid segment, a Metal1 rail, is at 0.19 of its
current limit.

Antennas
========

The block's abstract carries no antenna values, so the top's antenna check
cannot see the gates behind the block's input pins. Inside the block an
sg13g2_antennanp diode is fixed on the free row site nearest each of the 147
input pins that have a gate behind them, clocks and resets included, with its
pin across the pin's track. The router then joins the diode on the pin's own
layer before it reaches a gate. The unread bits s_axil_awaddr[1:0] and
s_axil_araddr[1:0] have no gate and no diode.

A diode protects a gate only where the router joins the two at or below the
layer of the top's wire. The block passes the PDK's antenna deck made stricter
(``scripts/antenna_strict.py``), alone and with a 1,000 um wire added on the
layer of every input pin (``scripts/antenna_probe.py``), which stands for the
top's wire into the port. Both run in ``make signoff``. The top must still
place an sg13g2_antennanp beside each of its own gates that a block output
drives, before global routing, and check its GDS with the stricter deck. A
ratio up to 220 against the limit of 200 may stand.

Scan
====

The block has 8 scan chains from scan_in[i] to scan_out[i], of 954 or 955
flops each. In shift mode scan_en and test_mode are 1, the reset pins are held
high, and all three clock pins are driven at 40 ns with one phase. The
memories are not in the chains and their BIST ports are tied off inside the
block.

Hand-off views
==============

The Makefile builds each view from a clean checkout, for each revision.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Contents
   * - GDS
     - full layout, standard cells and macros merged
   * - LEF
     - abstract with outline, pins and blockages, the same for every
       revision but for the antenna figures of nine pins in the low-power
       layout and of every pin in stepping B
   * - Liberty
     - timing model of the block at slow_1p08V_125C, typ_1p20V_25C and
       fast_1p32V_m40C, each written with only its own corner loaded and
       without OCV derates, so that the top's derates apply once
   * - Netlist
     - routed Verilog netlist with the scan chains stitched
   * - SPEF
     - parasitics extracted from the routed layout for each of the three
       corners (nominal rules, capacitance times 1.12 at the slow corner
       and 0.88 at the fast corner, as sign-off extracts)
   * - SDC
     - the block's functional and shift-mode constraints; the functional
       constraints take core_clk from CORE_MHZ (111.36 by default), and the
       ECO revision's copy sets it to 115.2 ahead of them; the speed grade's
       copies of both modes set it to 128, since the bounds follow it, and the
       low-power layout's and stepping B's copies of both modes set it to 115.2
   * - Pin order
     - every pin with its edge, order, layer, width and centre (section Pin
       order), the same for every revision
