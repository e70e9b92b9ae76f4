Gray buses on the placed partitions
===================================

``make check-gray`` judges the elastic buffer's pointers in the lane alone, with ideal clocks at the lane's ports. This run reads them in each of the four placed partitions, with the top's clock trees ahead of them. The RTL has two Gray buses in each partition, the write pointer (``rx_clk`` into ``core_clk``) and the read pointer (``core_clk`` into ``rx_clk``) of ``u_eb``, each of 4 bits. The other crossings are single-bit levels into a ``bf_sync`` and the entries' payload, which the pointers guard.

The command was ``make gray-report`` (``scripts/gray_top.tcl``, commit f08078a), and it gave the same tables again on commit 2ca25af. It links the top's netlist and the lane's netlist from the sign-off outputs of r14 and r11, reads the top's SPEF and the lane's SPEF once for each of ``u_lane0`` to ``u_lane3`` (``read_spef -path``), and takes the top's func constraints, derates included, at SS and at FF. The databases are the routed ones of the flow of commit 74fd267: ``bf_lane/final.odb`` (sha256 e9dff1e196b8) and ``pinedale_bf/final.odb`` (sha256 b73cac1c78b7), as named in the sign-off reports of r11 and r14.

Measurement
-----------

Delay is the late arrival at a first synchronizer stage's D pin from the launch edge at the top's clock port, so it holds the whole launch tree, the top's ``core_clk`` trunk and H included. Skew is the spread of these arrivals over the four bits of a bus, in which the common launch tree cancels. The report also lists the spread of the capture clock's arrival at the four first stages, which is not bounded. The bounds are 150 ps of skew and 800 ps of delay.

Each stage must have exactly one launch register, a pointer register of its own partition, a finite arrival, and parasitics on every driver in its fan-in. The first version searched each path with ``find_timing_paths -from -to``, as ``scripts/gray_report.tcl`` does on the lane. In the flat read that search had not ended after four minutes, for one path or for all 32 in one call, so the figures are now pin arrivals after one timing update, and a corner takes 76 s. A path report to the latest bit (lane 2, read pointer bit 3, at SS) gave the same path on its rising edge::

   223000.0 223000.0   clock core_clk (rise edge)
     28.1 223030.9 ^ clock_trunk/Y (BUFx12_ASAP7_75t_L)
     47.0 223219.5 ^ clock_h_lane2/Y (BUFx12_ASAP7_75t_L)
     43.0 223455.1 ^ u_lane2/clkbuf_leaf_0_core_root_regs/Y (BUFx12_ASAP7_75t_L)
    132.1 223588.6 v u_lane2/u_eb/rd_bin[3]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_R)
      0.1 223617.9 ^ u_lane2/u_eb/g_sync[3].u_rd_sync/stage1$_DFF_P_/D (SDFHx1_ASAP7_75t_R)

That is 617.9 ps, against 618.6 ps in the table, which takes the later of the rising and falling arrivals.

Results
-------

Every bus passes at both corners::

   corner instance bus   bits      skew     bound     delay     bound   capture  verdict
   SS     u_lane0 write    4      17.7       150     466.3       800       0.1  pass
   SS     u_lane0 read     4      39.4       150     606.3       800       5.8  pass
   SS     u_lane1 write    4      17.7       150     466.4       800       0.1  pass
   SS     u_lane1 read     4      39.4       150     607.9       800       5.8  pass
   SS     u_lane2 write    4      17.7       150     466.3       800       0.1  pass
   SS     u_lane2 read     4      39.4       150     618.6       800       5.8  pass
   SS     u_lane3 write    4      17.7       150     466.3       800       0.1  pass
   SS     u_lane3 read     4      39.4       150     616.1       800       5.8  pass
   gray report SS passed

   corner instance bus   bits      skew     bound     delay     bound   capture  verdict
   FF     u_lane0 write    4       6.3       150     239.1       800       0.1  pass
   FF     u_lane0 read     4      19.8       150     347.3       800       4.7  pass
   FF     u_lane1 write    4       6.3       150     239.1       800       0.1  pass
   FF     u_lane1 read     4      19.8       150     348.9       800       4.7  pass
   FF     u_lane2 write    4       6.3       150     239.1       800       0.1  pass
   FF     u_lane2 read     4      19.8       150     358.3       800       4.7  pass
   FF     u_lane3 write    4       6.3       150     239.1       800       0.1  pass
   FF     u_lane3 read     4      19.8       150     356.1       800       4.7  pass
   gray report FF passed

The partitions are one layout with one SPEF, so the skew is the same in all four. The read pointer's delay is 201 to 213 ps longer than in the lane alone, which is the top's ``core_clk`` trunk and H ahead of the partition, and lanes 2 and 3 are the latest.

.. list-table::
   :header-rows: 1

   * - Bus, corner
     - Lane alone (``make check-gray``): skew, delay (ps)
     - Placed, worst of four: skew, delay (ps)
   * - write, SS
     - 17.7, 465.7
     - 17.7, 466.4
   * - read, SS
     - 38.8, 405.6
     - 39.4, 618.6
   * - write, FF
     - 6.4, 232.3
     - 6.3, 239.1
   * - read, FF
     - 17.8, 209.7
     - 19.8, 358.3

The lane figures are read from ``build/checks/gray/gray_report.txt`` of the build that this run copied, made by ``make check-gray`` on the r11 database and not run again here.

Bad case
--------

``make gray-report-bad`` sources ``tests/cases/gray_top_late_bit.tcl``, which makes the register of bit 1 of lane 2's write pointer switch 300 ps after its clock. At SS it failed on its figures, as it should::

   SS     u_lane2 write    4     202.3       150     659.5       800       0.1  FAIL
   FAIL SS u_lane2 write: skew 202.3 ps over 150 ps

Not covered
-----------

* Shift mode was not read. In shift every register runs on ``scan_clk``, so there is no crossing.
* Early arrivals are not reported. The pointer paths carry no hold check in the lane's constraints.
* The capture clock's spread is listed but has no bound of its own.
* ``make check-gray`` and ``make check-gray-bad`` were not run again, since neither their script nor their make file changed.
