Synthesis and the converter count
=================================

The first ORFS synthesis of the full RTL (run synth-p4, commit b4a5641, P = 4,
ASAP7 LVT/RVT/SLVT at the WC corner) gave far more than the plan's 50,000
cells::

    189577 3.85E+04 cells
    Chip area for top module '\eslate_alg': 38526.353060

Of the 38,500 um2, 14,747 are the eleven SRAMs. The design holds 31,367 flops.
A hierarchical generic synthesis of the same sources showed where they are:
the four converters (about 12,900 ASAP7 cells each, 3,520 flops each), the
re-serializer (4,085 flops) and the delta unit (4,924 flops, mostly its edit
ring and queues).

Two changes followed. The converter records now keep their output text as
4-bit codes and the parser was rebuilt with a 3-cycle PORT field, which cut
one converter from 12,889 to 9,446 cells (unit synthesis, yosys and ABC at
889 ps). P, the converter count, is then set by the plan's rule to the value
whose count lies nearest 50,000, which is the smallest accepted one. Run
synth-p2 (commit 3ec8418, P = 2)::

    157055  3.4E+04 cells
    Chip area for top module '\eslate_alg': 34032.476300

That is 144,647 cells without buffers and ties, under the specification's
bar of 150,000, and still about three times the plan's estimate.

.. list-table::
   :header-rows: 1

   * - Run
     - P
     - Cells
     - Sequential cells
     - Standard-cell area (um2)
   * - synth-p4
     - 4
     - 188,988
     - 31,367
     - 23,779
   * - synth-p2
     - 2
     - 157,055
     - 24,606
     - 19,285

Open: the design is three times the plan's size. The outline derived from it
at 50% utilization is larger than the plan's 300 x 150 um, and the delta unit
and re-serializer hold most of the remaining flops.
