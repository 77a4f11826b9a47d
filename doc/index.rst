Whirlwind-CPB
=============

Whirlwind-CPB is the credit-proxy flit buffer of a four-port UCIe retimer chiplet in ASAP7. Its documents are the following.

.. list-table::
   :header-rows: 1

   * - chapter
     - contents
   * - `Specification <specification.rst>`_
     - levels and units, clocks, resets, data path, throughput, partition ports and budgets, size, floorplan, power grid and clock tree
   * - `Interface <interface.rst>`_
     - ports, flit format, acceptance and credit rules, far link, registers, resets and scan, as seen from outside
   * - `Credit ledger <credit_ledger.rst>`_
     - acknowledgement pipeline, freeing, replay and initial credits
   * - `Protocol models <protocol_model.rst>`_
     - the Murphi models of the messages and of the ledger pipeline, with their results and counterexamples
   * - `Design review <design_review.rst>`_
     - findings of the review held before design work, and their fixes
   * - `Own checks <own_checks.rst>`_
     - the checks of targets that sign-off does not measure
   * - `Integration <integration.rst>`_
     - what the block needs from the chiplet, programming, hand-off views and known gaps
   * - `Release notes <release_notes.rst>`_
     - releases and the derivative with their commits, targets and results of each build, and known weaknesses

The runs that decided the design are recorded in ``runs/``.
