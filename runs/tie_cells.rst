===========================
Tie nets kept out of repair
===========================

Every routing stage of the release 1.1 layout warned that 256 constant outputs "hold
too many pins or too much wire" and were left as they were. The placement stage groups
the constant loads (the reset pins of flops without a reset and the SRAMs' tied pins)
and gives each group its own tie cell, at most 8 loads within 60 um of half perimeter,
and keeps the new nets out of repair. The nets themselves were read from the release
1.1 database (build of df96704, the same DEF as the record run of 5d73c4a).

Cause of the warning
====================

All 1,671 tie nets held at most 8 loads. The 256 counted nets are exactly the tie nets
that reach an SRAM pin and hold more than one load: 268 nets reach an SRAM pin, and the
12 of them with a single load are not counted. Repair gives each pin of a macro its own
tie cell. With the tie nets' dont_touch taken off the SRAM nets in a scratch session on
the placed database, one repair_design pass raised the tie cells from 1,671 to 2,733,
one for nearly every one of the 1,269 tied SRAM pins, and the warning went away. With
dont_touch on the SRAM nets alone the warning stayed at 256, whatever was set on the
other nets.

One tie cell a pin is the worse layout here. The rows stop at each SRAM's 20 um
keep-out, so every tie cell of an SRAM pin stands at least 24 um from it. A tie cell
per pin would add about 1,000 cells in the rows along the SRAM pin edges, where the
read registers sit, and about 30 mm of wire, against 14 mm for the grouped nets. The
SRAM nets are therefore left grouped, and the warning stands for them by choice. The
sign-off electrical check passes on every tie net.

Faults in the grouping
======================

The reading of the nets found two faults in the grouping itself.

- 138 tie nets of the routed layout spanned more than 60 um, up to 98 um. The groups
  were formed right after global placement, and repair, legalization and
  improve_placement then moved the loads by tens of microns (a lane product register
  60 um from the other three loads of its net). The tie cell of a group of SRAM pins was
  placed at their centre, inside the keep-out, and legalization moved it out, more than
  20 um from the pins, which the reach did not count.
- The split halved a group until it fitted, so 1,245 of the 1,671 nets held 4 loads or
  fewer (mean 4.6).

Fix (``flow/place.tcl``, section constants at their loads). The groups are formed
again after detailed placement, from the final places, and only the new tie cells are
legalized. A group grows from the westmost free load by its nearest free neighbours,
up to 8 loads, while the half perimeter with the tie cell's place stays within the
reach. A tie cell whose group centre lies in a keep-out is placed on the nearest side
of it, one row out. Groups are formed 6 um inside the 60 um reach, because legalization
moves a tie cell by a few microns.

Before and after
================

Figures of the routed layouts: release 1.1 (df96704) and the record run of release
1.2 (f8fd611), read from their databases and DEFs.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Tie cells (and their area)
     - 1,671 (12,127 um2)
     - 1,269 (9,210 um2)
   * - Constant loads
     - 7,724
     - 7,724
   * - Loads per tie cell, mean
     - 4.62
     - 6.09
   * - Nets of 1, 2, 4 and 8 loads
     - 76, 218, 951, 426
     - 12, 48, 98, 388 (and 82, 170, 273, 198 of 3, 5, 6, 7)
   * - Nets over 60 um half perimeter, tie cell included
     - 138, longest 98.2 um
     - 0, longest 59.1 um
   * - Routed wire of the tie nets
     - 79,060 um, longest net 131.8 um
     - 78,285 um, longest net 99.7 um
   * - Warned tie nets (SRAM pins, more than one load)
     - 256
     - 251
   * - Flow setup slack at 111.36 / 115.2 MHz, routed
     - +1.06 / +0.77 ns
     - +1.23 / +0.94 ns

The flow's slack moved with the new placement, not because of the tie nets, whose
loads are reset pins and tied SRAM pins. Sign-off figures of the new layout are in the
release 1.2 record.

Not done
========

- The grouping is greedy from the west and is not optimal. It leaves 12 single-load
  nets and 48 of two loads.
