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
     - budgets, pins, clock, scan, power, abstract macro, hand-off views,
       spare cells
   * - `Milos-RAST design review <design_review.rst>`_
     - findings of the plan's review and the runs that cover them
   * - `Milos-RAST protocol model check <model_check.rst>`_
     - packet and depth pipeline models and the rules they fixed
   * - `Milos-RAST release 1.3 metal-only change <eco.rst>`_
     - change request, RTL change, cones, gate patch in spare cells, nets
       and layers changed, timing of the changed paths, sign-off of the
       change
   * - `Milos-RAST releases <release.rst>`_
     - changes, sign-off runs, figures, limits and open items of releases
       1.3, 1.2, 1.1 and 1.0
