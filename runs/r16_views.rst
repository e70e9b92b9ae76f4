Lane views that agree with flat timing
======================================

Flat timing of r14 missed hold by 0.1 ps in shift at FF from ``u_lane1/tap_sum[19]`` into ``tap_sum_q[99]``, where the top's sign-off on the lane views read +19.4 ps. This run found why the views read boundary paths differently from the netlists, changed ``flow/scripts/views.tcl`` (3ca9ae9), and compared both reads on the 20 worst partition pins of each mode with ``scripts/boundary_paths.tcl``.

Nothing was routed again. The views were written anew from the r11 lane (``make bf_lane-views``), and the routed top of r14 was read with its FF or SS SPEF and the views in one openroad session per mode and corner, in the order sign-off takes (``make boundary-view``). The flat read takes both levels' netlists and SPEF from the same sign-off runs as ``make check-flat`` (``make boundary-flat``).

One path, piece by piece
------------------------

Both reads agree on the clock up to the partition's pin (176.0 ps flat, 176.4 ps on the view) and on the capture side (414.6 ps required). They differ in the partition from its ``scan_clk`` pin to its ``tap_sum[19]`` pin. The r16 figure is taken from the slack, since the clock and the top's two hold buffers are the same in both views:

.. list-table::
   :header-rows: 1

   * - Read
     - ``scan_clk`` to ``tap_sum[19]`` (ps)
     - Hold slack (ps)
   * - flat, early derate on every cell and net
     - 214.6
     - -0.1
   * - r14 view, 0.95 times the arc of 246.3
     - 234.0
     - +19.6
   * - r16 view, 0.95 times the early arc
     - 214.0
     - -0.5

The r14 arc (247.0 ps at the table's first load of 1.44 fF, fall) breaks down as follows, each step measured in a session of its own on the lane at FF:

.. list-table::
   :header-rows: 1

   * - Step
     - Arc at 1.44 fF (ps)
   * - r14 view
     - 247.0
   * - without ``set_load 10`` in the model's constraints
     - 233.3
   * - with the top's clock slew of 7.5 ps at the pin instead of an ideal clock
     - 235.5
   * - earliest arrival instead of the latest (the early arc)
     - 225.7

Cause
-----

``write_timing_model`` writes one table for each arc, and four things about it left the views kind at the boundary.

* Output load. It sets the port loads aside only after the arrivals are found, so the arrival it reads still drives the SDC's 10 fF, while the correction it makes along the load axis starts from the pin's own load. Every clock-to-output arc carried the delay of driving 10 fF on top of the top's real load, 13.7 ps at FF. At SS the new arcs are 23 to 27 ps below the old ones even with the clock slew added. This made lane-to-top setup pessimistic and hold kind.
* Latest arrival only. The arc is the latest arrival at the pin without derates, and the top reads the same table for hold. The earliest arrival is 9.8 ps sooner on this path. The spread comes from the cell libraries' capacitance ranges, and it reaches 11.8 ps over all outputs at FF and 25.9 ps at SS.
* Derates. A model written with the lane's 5% derates is identical to one written without them. The top derates the clock-to-output arcs as cell delays, once, which is right. It derates no setup or hold arc, though, so the lane's own variation on its clock tree and on its input paths was missing from every check at the partition inputs.
* Slews. The model's ports are ideal. The top reaches the partitions' clock pins at 7.5 to 27 ps and their data pins at up to 320 ps at SS, where the broadcast nets (``epoch_swap``, ``wt_sel``, ``wt_data``, ``dsk_pop``) load a BUFx5 with 70 fF. A scalar check has no slew axis, so setup into the lanes read up to 70 ps kinder than flat at SS.

Fix
---

``flow/scripts/views.tcl`` still writes each corner in one session, and now does the following:

* It drops ``set_load`` and the port budgets from the model's constraints, as it already dropped the drivers.
* It sets the top's slew at each clock pin (r14, the larger of rise and fall): ``core_clk`` 15, 8.5 and 10.5 ps at SS, FF and TT, ``rx_clk`` 27, 13 and 18 ps, and ``scan_clk`` 13, 7.5 and 9 ps.
* It follows every clock-to-output arc with an early twin: the same table less the spread between the latest and the earliest plain arrival at that pin for that clock and edge. The top takes the smaller arc for hold and the larger one for setup. The twin carries ``sdf_cond : "early"`` only to keep it apart, since OpenSTA gives two arcs of the same pins, type and condition the first one's tables.
* It finds every setup and hold arc again from path ends, first without derates and with ideal inputs, which must give back the model's values within 0.01 ps, then with the lane's derates at input slews of 0, 20, 50, 100, 200 and 400 ps. Each check becomes a table over the constrained pin's slew.

Agreement
---------

``scripts/boundary_paths.tcl`` times the slack at every partition pin on both reads. The reads ran one at a time with the commands of ``make boundary-view`` and ``make boundary-flat`` (``scripts/boundary.mk``), and the tables with ``make boundary-table``. Every path through a partition pin crosses the boundary there, so the pin's worst slack is that of its worst boundary path. The table takes the 20 worst pins by the lower of the two slacks, for hold at FF and SS and for setup at SS, in each mode, and fails beyond 5 ps. Worst rows, view minus flat:

.. list-table::
   :header-rows: 1

   * - Mode, check, corner
     - Pin
     - r14 views: view, flat, difference (ps)
     - r16 views: view, flat, difference (ps)
   * - func, hold, FF
     - ``u_lane1/tap_sum[19]``
     - 43.9, 23.9, +20.0
     - 23.9, 23.9, 0.0
   * - func, hold, FF
     - ``u_lane3/lane_reset``
     - 27.5, 22.0, +5.5
     - 22.7, 22.0, +0.7
   * - func, hold, SS
     - ``u_lane1/tap_sum[59]``
     - 101.7, 58.0, +43.7
     - 58.1, 58.0, +0.1
   * - func, setup, SS
     - ``u_lane0/epoch_swap``
     - 432.8, 361.4, +71.5
     - 361.7, 361.4, +0.4
   * - func, setup, SS
     - ``u_lane0/ctl_data[14]``
     - 491.3, 524.4, -33.1
     - not among the 20 worst
   * - shift, hold, FF
     - ``u_lane1/tap_sum[19]``
     - 19.6, -0.1, +19.7
     - -0.5, -0.1, -0.4
   * - shift, hold, SS
     - ``u_lane1/tap_sum[59]``
     - 65.5, 22.2, +43.4
     - 21.6, 22.2, -0.6

The table of the r14 views ended ``93 pins over it`` and ``FAIL boundary paths``, and that of the r16 views ended ``0 pins over it`` and ``PASS boundary paths``. On the r16 views every row whose worst path stays between registers agrees within 0.7 ps.

The 26 rows that are still apart run to or from a top port: ``scan_in[1]`` (-7.3 to -8.5 ps) and ``scan_out[1]`` (+8.9 and +9.1 ps) in func, and the held ``rx_data`` and ``rx_valid`` inputs in shift (-28.9 to -29.1 ps at 4.6 ns of slack). Port budgets count from the mean clock arrival at the registers. Sign-off's read of the top leaves the partitions out of that mean, and the flat read counts their registers in, so the two reads start and end these paths at different times:

.. list-table::
   :header-rows: 1

   * - Clock, corner
     - Mean arrival, view read (ps)
     - Mean arrival, flat read (ps)
   * - ``core_clk``, SS
     - 434.9
     - 424.7
   * - ``scan_clk``, SS
     - 607.4
     - 579.4
   * - ``scan_clk``, FF
     - 376.0
     - 360.8

The offset is about the same on every port path of a clock, and its sign follows the port's direction. The table marks these rows, and does not hold them to the limit, since they measure the reads' budgets and not the views. The flat check (``scripts/flat_timing.tcl``) counts the top's port budgets from the same flat mean, which is not the one sign-off uses. It was left as it is.

The top's hold ECO
------------------

The top's ECO does not need flat timing. On these views the top's hold at the boundary reads what flat reads within 0.7 ps. The ECO's 25 ps hold margin (``flow/pinedale_bf/eco.tcl``) was set against the views' error, and it did not cover it: the routed top of r14 reads -0.5 ps on the new views at ``tap_sum[19]`` in shift at FF, as flat does. The top's ECO must be run again on the new views, and then its margin can come back to that of the lane.

Not run
-------

* The top was not implemented again on the new views, and neither level's sign-off was run. The top's sign-off on the new views would fail hold by 0.5 ps until its ECO is run again.
* The typical corner was written but not compared. Setup at FF was not compared.
* ``make checks``, CI and ``make signoff`` were not run. ``make boundary-bad`` was run, and both of its bad inputs (a read without its setup section, a path line cut short) stopped the table as they should.
* The flat read finds no constrained path through the partitions' ``scan_out[1]`` in shift, where the views read +101 ps of hold at FF. The chain's last flop sits behind ``u_delay0``'s clock gate. This was not explained.
* The clock slews in ``views.tcl`` are the r14 top's. A top with another H needs them measured again (``make boundary-view`` prints them).
* The data input slews vary from lane to lane at the same pin, and the one model serves all four placements through the slew table. The check tables stop at 400 ps and extrapolate beyond.
