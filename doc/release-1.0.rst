Release 1.0
===========

Release 1.0 is the DSU as it is handed over for integration and production test: the block ``dsu_top`` with its eight copies of the hardened bank ``dsu_bank``, signed off at both levels, with the views, constraints and descriptions that the chip team and the tester need. The release is the commit tagged ``v1.0``. It was rebuilt from a clean clone of that commit (ec75b0e) with an empty ``build/`` and signed off there with the release bars. That run is the release run, whose record is release-1.0 in the runs table.

Contents
--------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - part
     - content
   * - RTL
     - ``rtl/``: the spine, the bank, the memory wrappers and the common cells, frozen since the first synthesis at full size
   * - verification
     - the testbench (``tb/``), the unit benches of the bank, its datapath, the spine and the control unit (``tests/unit``), the Murphi models (``formal/``), the Python reference model and the project's own checks (``checks/``)
   * - constraints
     - ``constraints/``: the modes ``func``, ``capture``, ``shift``, ``mbist`` and ``tap`` at both levels, the flow's constraints and the on-chip variation
   * - flow
     - ``flow/``: floorplan, grid, scan, clock trunk, routing and hand-off scripts of both levels, and ``tools/`` with the tools' settings and hooks
   * - sign-off configuration
     - ``signoff/``: both levels' configurations, the locked limits and the pending list, which is empty
   * - documents
     - the specification, plan, floorplan, constraints, integration and test manuals, the generated chain and BIST descriptions and the testbench manual
   * - hand-off
     - ``make handoff`` builds under ``build/handoff``, for each level: GDS, LEF abstract, Liberty at slow, typical and fast with the clock insertion stated, the sign-off netlist, its extraction per corner, the constraints of every mode and the chain description; for the block also the BIST and tester descriptions, and a manifest of every file with size, checksum, run and commit

Changes since the last signed-off layouts
-----------------------------------------

The layouts of bank-signoff-5 and top-signoff-3 were signed off before these changes:

* The block's four unread input pins (``axi_araddr[1:0]`` and ``axi_awaddr[1:0]``) are drawn in M7 metal of the pin's shape, so the GDS holds metal under every pin of the abstract. Routing, netlist and extraction are otherwise unchanged: the sign-off command's export and extraction of the new layout equal those of top-signoff-3.
* The hand-off Liberty models are written from the sign-off command's extraction, which the hand-off ships, instead of the flow's.
* The specification gives the register interface's first transfer after reset as the built RTL makes it: the first register-interface edge from the sixth ``clk`` edge on. The control unit's bench checks that edge and runs in the landing test.
* The integration manual gives the rules for using the timing models at the chip level: the chip's derate on the instance, the reference of the port budgets, and a hold margin of 20 ps on the north inputs.

Rebuilding
----------

From a clean clone, with ``build/`` a link to an empty folder on a local disk::

    make release SIGNOFF_ARGS=--release SIGNOFF_JOBS=8

This rebuilds both levels from the RTL to GDS, signs each off with the release bars, runs the project's checks, builds the hand-off and checks its abstract and timing models. The README lists the tools that it needs.

Verdicts
--------

The release run began at 17:05 on 2026-12-20 and took 134 minutes on 15 cores. Its record, release-1.0 in the runs table, gives each step's time and the figures.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - check
     - verdict
   * - sign-off of ``dsu_bank`` with the release bars
     - SIGNOFF PASS, 29 checks passed, none left out; setup +55.4 ps, hold +9.9 ps
   * - sign-off of ``dsu_top`` with the release bars
     - SIGNOFF PASS, 30 checks passed, none left out; setup +75.2 ps, hold +15.9 ps; the figures equal those of the runs table
   * - flat timing of the block with its eight banks, every mode
     - PASS, setup +68.8 ps at SS, hold +9.9 ps at FF
   * - targets that the command does not measure
     - PASS, 15 of 15
   * - scan shift through every chain, final netlists
     - PASS, 2 chains in the bank, 16 in the block
   * - no control output unknown after reset, RTL and final netlists
     - PASS
   * - abstract against GDS, both levels
     - PASS
   * - timing model against the flat block, 20 ports at SS and FF
     - PASS, the model at most 9.2 ps more optimistic, against 10 ps
   * - landing test on the same commit, fresh clone, empty ``HOME``
     - PASS, 41 minutes

No bar of the release is unmet, and no item is pending.

Known limits
------------

These items are not defects of the release, but its user must know them:

* The sign-off command checks the block's GDS against the kit's deck on 205 of its 1,024 windows of 10 um, drawn at random. Two further draws passed on the release GDS (``--seed 4`` and ``5``), and two more on top-signoff-3, whose GDS differs from this one only by the four pin shapes. The draws may overlap, and no run covers every window.
* Power and drop rest on the memories' single typical Liberty, derated by 10% at every corner, and on their power budgets. The release measured power in ``func``. Power in ``mbist`` and ``tap`` and the drop at the BIST peak were measured on the release build after the tag with the sign-off command's power check (run power-modes, ``make power-modes``), and ``shift`` and ``capture`` are vectorless estimates (``make scan-power``).
* The insertion of the ``tck`` tree is given by the timing models and no run of its own.
* The block's testbench leaves two mutants of the sign-off command alive at the top and one at the bank, because none of the three shows at the block's ports. Each is caught by a unit bench of the release and listed in the testbench manual (Not checked).
* The timing models are compared with flat timing of the block at 20 sample ports per corner (checks manual, Hand-off views). The bank's models are not compared with a flat bank, and the typical models with nothing.
