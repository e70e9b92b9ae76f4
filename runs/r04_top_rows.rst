Top rows under the macro keep-outs
==================================

The first top placement stopped at the legality check after detailed placement::

   [WARNING DPL-0004] Placed in rows check failed (824).
   [ERROR DPL-0033] detailed placement checks failed.

Every cell in the list was a tap or an endcap, all beside the SRAMs. The floorplan cut the rows around every macro with the partitions' halo of 0.54 um, because a wider cut would have removed the 2.2 um strip under the partitions that holds the lane port buffers. The SRAMs' keep-outs are 2.16 um placement blockages, so ``tapcell`` put taps and endcaps in rows that the blockages then covered.

We now cut the rows in two passes. The partitions are marked unplaced for the first pass, which cuts around the SRAMs with their full halo, and are fixed again for the second, which cuts around all macros with 0.54 um. The second run then stopped on overlapping endcaps::

   [WARNING DPL-0005] Overlap check failed (172).
    PHY_EDGE_ROW_250_3_Right_257 (TAPCELL_ASAP7_75t_R) overlaps PHY_EDGE_ROW_250_3_Left_2852

Row ``ROW_250_3`` was two sites wide, the sliver between the east station SRAM's keep-out and the core edge. Both passes now take ``-row_min_width 1.08``.

.. list-table::
   :header-rows: 1

   * - Run
     - Rows after the cut
     - Taps and endcaps
     - Detailed placement check
   * - one pass, 0.54 um
     - 1,562
     - 2,471
     - 824 cells outside rows
   * - two passes
     - 1,598
     - 2,451
     - 172 overlapping endcaps
   * - two passes, 1.08 um least row
     - see ``runs.csv``
     -
     - clean

The partitions' rows still carry the narrow halo on their south side. The strip keeps four rows (1.08 um) under each partition, which ``check_floorplan.py`` does not measure yet.
