First synthesis of the full RTL
===============================

The first complete RTL (commit d8ab245, FILTER_ENTRIES 48) was synthesized with
``make synth`` against the functional constraints at the slow corner. Cells
are LVT first, SLVT where the clock needs it, and RVT only for the eight
instantiated clock gates. Flops are limited to DFFHQNx1 to DFFHQNx3, whose scan
twins are SDFHx1 to SDFHx3.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells
     - 38,968
   * - Registers (flops)
     - 6,794
   * - Area, macros included (Liberty)
     - 10,567.6 um2
   * - Standard-cell area (LEF)
     - 5,408 um2
   * - SLVT share of cells
     - 6.3% (limit 25%)
   * - Estimated slack at 1,250 ps
     - 1 ps
   * - Run time
     - 6 to 8 s on 8 threads

From the synthesis note::

    Note: [FLOW-040] 38968 cells, 6794 of them registers, area 10567.6; the clock
    of 1250 ps is met with 1 ps to spare, by an estimate of the layout

The latest path in that estimate runs from the update queue's head write-back
flag into the expander's region compare register. The figure moved between 38,322 and 39,122
cells as the units were tidied on the way to d8ab245.

Cell count and the filter size
------------------------------

The plan counts 10,000 to 15,000 cells for scan, the clock tree, repair and
hold buffers on top of synthesis. Scan here swaps flops one for one, so it
adds none. Placement with repair came to 43,371 cells. The clock tree and hold
repair (about 650 SRAM inputs and 6,800 flops) are still to come, and we expect
them to bring the count to about 46,000 to 48,000, close to the 48,000 target
at FILTER_ENTRIES 48. No change of the filter size is indicated by this run.

The outline follows from this area: 5,408 um2 of standard cells and 5,287 um2
of macros at 46% give 23,250 um2 of core. Rounded up to whole 2.16 um steps of
height at 3:2, the die is 194.40 x 129.60 um with a 2.16 um margin, and the core
is at 44.9%.
