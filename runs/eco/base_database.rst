=========================================
115.2 MHz revision as the base's database
=========================================

The base, repaired at 111.36 MHz, meets 115.2 MHz as routed (ECO round 0), so no
timing ECO round has edited it. Release 1.1 still declared a freeze whose start was the
revision's own final database, and the sign-off command stopped on it with "frozen.start
is the final layout itself". That was a fault of the configuration, not of the design,
and the revision could not be signed off.

Change
======

``signoff/che_eco.toml`` now signs the base's routed database (``$base/final.def`` and
``$base/final.gds``) and the frozen netlist with the 115.2 MHz constraints of both
modes. While no round edits the layout it has no ``[frozen]`` table, and the round goals
on cells resized, added and moved are out of ``signoff/che_eco.limits.toml``. A comment
in each file gives the reason, and says that both come back with the first round, whose
``[frozen]`` start is the base's routed database. The four open rows of the revision are
removed, and no row is left in the pending list.

``make eco`` still runs round 0 (``eco/round_0.tcl``, no edits) on the base, and
``make eco-check`` still compares it with the base and proves its netlist against the
frozen one. ``eco-check`` now also runs ``scripts/eco_database.py``, which reads the
revision's configuration and states by SHA-256 which DEF and GDS it signs. It fails
where no round edits the layout but the signed files differ from the base's or a
``[frozen]`` table remains, and where a round edits it but the base's files are signed
or the table is missing. It failed on a build folder whose base was not the one named in
the configuration, and with one round declared on the base's files. ``make eco-views``
writes the revision's views from the signed database, with core_clk at 115.2 MHz.

Record run
==========

``make signoff --record`` from a clean checkout of f8fd611::

  N/A   frozen       the configuration freezes nothing
  SIGNOFF PASS che_eco: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

  eco-database: def build/che/final.def sha256 e65493682ebd42461fb468795246ce58778c92731dd00f19c038083b6c1d584b
  eco-database: gds build/che/final.gds sha256 a7ebcd5501880861a6ad04d5dd758d1bc13d4d43f48e7d8d80c90322353a8bb0
  eco-database: the revision signs the base's routed DEF and GDS, with no [frozen] table
  eco_compare: PASS build/che_eco/round_0/final.def against build/che/final.def
  signoff-eco: 5 passed, 0 failed

.. list-table:: Both revisions of the same database, record run at f8fd611
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 115.2 MHz revision
     - Base, 111.36 MHz
   * - Setup, func, slow corner
     - +0.817 ns at 8.68055 ns
     - +1.108 ns at 8.9799 ns
   * - Hold, worst of every mode and corner
     - +0.058 ns (shift, fast)
     - the same
   * - Power at the workload
     - 36.7 mW (SRAMs 7.57 mW)
     - 35.6 mW (SRAMs 7.50 mW)
   * - Static IR drop
     - 0.501 mV (0.042%)
     - 0.484 mV (0.040%)
   * - Slot, both antennas
     - 24,084 cycles
     - 24,087 cycles
   * - DRC with the kit's extra rules (862 rules)
     - 0
     - 0

Not run
=======

No round has edited this design, so the round stage's edit path (legalization of new and
resized cells with the others locked, incremental global routing, removal of the touched
nets' wires, detailed routing, antenna repair and fill) has not run on it. The frozen
check and the round limits have not judged a round of it.
