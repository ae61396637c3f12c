==========================
Own checks on a bad input
==========================

Each check that the project writes was run once on an input with a planted
fault, to see it fail. The faults were made in copies outside the repository.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Check
     - Planted fault
     - Result
   * - ``scripts/check_floorplan.py``
     - placed DEF with ``irq`` moved to the south edge
     - ``FAIL pin sides: 35 east, 131 south, 70 west; wrong: irq south``,
       39 passed, 1 failed, exit 1
   * - ``scripts/check_floorplan.py``
     - floorplan DEF with ACC0 in R0
     - ``FAIL macro ACC0: u_acc0.u_macro R0 on the island, pins facing
       south``, exit 1
   * - ``scripts/check_floorplan.py``
     - DEF with one scan chain cut
     - the chain check failed, exit 1
   * - ``model/test_model.py``
     - GSM derotation by j^+1, a sign flip in the correlation's Q part, a
       sign flip inside the conj(a) product of the Levinson-Durbin update,
       one at a time
     - 4, 4 and 2 tests failed
   * - equivalence of the placed netlist (``make equivalence``)
     - one nand2 of the placed netlist changed into a nor2
     - not equivalent, make stopped
   * - scan shift simulation (``make scan-sim``)
     - placed netlist with chain 3 cut at flop 450 (its SCD tied to 0)
     - ``chain 3: broken, stops after 450 flops``, 8 passed, 2 failed, exit 1
   * - scan shift simulation
     - SCE of flop 300 of chain 5 tied low
     - ``chain 5: 900 flops, broken in simulation (252 bad cycles from cycle
       900), failed``, 9 passed, 1 failed
   * - scan shift simulation
     - two flops of chains 2 and 5 with their scan inputs swapped
     - ``chain 2: broken, ends on scan_out[5] after 700 flops``, 8 passed,
       2 failed
   * - four-state simulation (``make xprop-sim``)
     - RTL copy with the reset of ``m_axis_tlast`` removed
     - ``m_axis_tlast: unknown in 10776 of 10776 samples``, 10 passed,
       1 failed
   * - four-state simulation
     - the placed netlist before scan_out was gated by scan_en (a real
       fault, since fixed)
     - ``scan_out: unknown in 10776 of 10776 samples``, 10 passed, 1 failed
   * - core reset sweep (``make reset-sweep-sim``), its count of 258
       windows cut by dfe_rst_n
     - RTL copy whose DROP_CUT stops at 254 (``make reset-sweep-broken``,
       in CI); RTL copy whose DROP_CUT wraps at 256
     - ``DROPS fe0000 after 255 cut windows, expected DROP_CUT 255 and no
       other drop``, 3382 passed, 1 failed; ``DROPS 000000 after 256 cut
       windows``, 3382 passed, 1 failed, at LANES = 2 and 3
   * - memory clock check in ``flow/cts.tcl``
     - a reversed comparison of memory clock against read register arrival
     - the stage stopped with an error and wrote no database
   * - top-level testbench
     - 11 RTL faults in copies of ``rtl/`` (W1C priority, START_IGNORED,
       fixed shift, window opening without tuser, DROP counter wrapping,
       older-window choice, tready during a core reset, stall flag, BUSY and
       SLOT_CYCLES ending early, test_mode bypass, bank preference)
     - all 11 caught

The SCE rewiring of ``tools/scan_enable_gates.py`` stops on a clock gate whose
test pin is on another net. That branch has not been seen to fire on a
netlist.
