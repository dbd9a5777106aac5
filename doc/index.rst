====================
Milos-RAST documents
====================

The documents of the Milos-RAST fine rasterizer are listed below.

.. list-table:: Documents
   :header-rows: 1

   * - Document
     - Content
   * - `Milos-RAST block specification <spec.rst>`_
     - units, pipeline, depth buffer, clocking, floorplan, derived sizes
   * - `Milos-RAST interface specification <interface.rst>`_
     - ports, packets, arithmetic, output, ordering, reset values
   * - `Milos-RAST integration notes <integration.rst>`_
     - budgets, pins, clock, scan, power, abstract macro, hand-off views
   * - `Milos-RAST design review <design_review.rst>`_
     - findings of the plan's review and the runs that cover them
   * - `Milos-RAST protocol model check <model_check.rst>`_
     - packet and depth pipeline models and the rules they fixed
   * - `Milos-RAST release 1.0 <release.rst>`_
     - contents, sign-off runs, limits and open items of the release
