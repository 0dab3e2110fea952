Grebe-MSC documents
===================

Grebe-MSC is a four-channel GDDR7 command scheduler on ASAP7 at 1.125 GHz. It
is built as four identical channel partitions and a top level, and it issues
the row and column commands of one x32 device from AXI4 line requests.

.. list-table::
   :header-rows: 1

   * - document
     - contents
   * - `Specification <specification.rst>`_
     - function, units, pipeline, scheduling, ordering, refresh, prefetch,
       resets, clocking, budgets, floorplan, power and manufacturability rules
   * - `Interface <interface.rst>`_
     - ports, address map, credits, ordering, device timing, resets and the
       register map, which the testbench checks
   * - `Integration notes <integration.rst>`_
     - views handed over, clocks, reset sequencing, PHY and data-path
       connections and the reserved M6 tracks
   * - `Design review <design_review.rst>`_
     - the cases found against the plan, their fixes and the tests that cover
       them
