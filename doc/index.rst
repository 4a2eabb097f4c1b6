Riverton-MCR documents
======================

Riverton-MCR is the multicast cell replication unit of the fabric element
chip. Its documents are the following.

.. list-table::
   :header-rows: 1

   * - Document
     - Contents
   * - `Riverton-MCR specification <spec.rst>`_
     - the design, its units, pipeline, memories, clocking, resets, test and power, with the main sizes derived
   * - `Riverton-MCR interface <interface.rst>`_
     - ports, registers and the behaviour seen at them, written to verify from
   * - `Floorplan and power grid <floorplan.rst>`_
     - outlines, macro and pin placement, power grid and clock trees of both levels, and the layout flow
   * - `Scan <scan.rst>`_
     - scan chains, their insertion and lockup latches, hold in the scan modes and the shift simulation
   * - `Riverton-MCR verification <verification.rst>`_
     - the reference model, the testbench runs and what each covers
   * - `Riverton-MCR project checks <checks.rst>`_
     - the checks that the project runs beside sign-off: flat timing, SLVT share, four-state and BIST simulation of the final netlists, and the outline
   * - `Riverton-MCR design review <design_review.rst>`_
     - the findings of the plan's reviews, their fixes and the tests that cover them
   * - `Riverton-MCR integration notes <integration.rst>`_
     - what chip integration must supply and may assume at the block's boundary, and the hand-off views
   * - `Riverton-MCR releases <releases.rst>`_
     - each release: its commit, sign-off runs, hand-off checksums and what stays open
   * - `Riverton-MCR run records <../runs/index.rst>`_
     - the table of flow runs and the records of the runs that decided something
