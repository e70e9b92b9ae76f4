First synthesis of both levels
==============================

Both levels were synthesized in ORFS with the settings of ``flow/bf_lane/config.mk`` and ``flow/pinedale_bf/config.mk``: hierarchical, every module kept, the slow corner, no adder map, ``-noabc`` in the generic pass, RVT first and LVT beside it, and ``DFFHQx4`` barred on make's command line. The top read ``bf_lane`` as a black box from the placed partition's Liberty, and the SRAMs as macros. ``BEAMS`` is 2.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Cell area (um2)
     - Flops
     - Target cells (placed)
   * - ``bf_lane``
     - 19,571
     - 2,634
     - 3,667
     - 23,000
   * - ``pinedale_bf``, own cells
     - 21,254
     - 2,800
     - 3,674
     - 17,000

Most of the lane is the deskew FIFO (3,521 cells), the eight fractional-delay MACs (1,291 cells each) and the weight registers (1,452). Most of the top is the tracker (3,831), the two crossbars (3,140 each), the configuration parser (2,149) and the alignment (1,449).

Placed, the lane came to 19,064 cells and the top to 21,393 of its own, before the clock tree and hold repair. That gives about 97,600 placed cells in all against the planned 109,000.

With ``BEAMS`` = 1 the lane would lose four of its eight MACs and half of its weight registers (about 5,900 cells), and the top one crossbar, one pair of adder trees and one station delay (about 5,000 cells). That estimate gives about 13,300 placed cells a lane and 16,400 at the top, near 70,000 in all. Two beams come nearer to the 109,000 planned, and to the lane's 23,000. The top's own count is 25% over its 17,000 estimate at two beams.

Not checked: the cell counts after the clock tree and hold repair, which add to both levels.
