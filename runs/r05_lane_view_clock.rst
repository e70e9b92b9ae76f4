Lane timing view with an unbuffered clock
=========================================

After the row fix the top placed, but timing repair started from a worst slack of -1,090 ps at a lane pin::

   Startpoint: scan_in[7] (input port clocked by core_clk)
   Endpoint: u_lane3 (rising edge-triggered flip-flop clocked by core_clk)
                        970.0 ^ u_lane3/core_clk (bf_lane)
                     -1106.1 -136.1   macro clock tree delay
                      -184.8 -320.8   library setup time
                             -1089.9   slack (VIOLATED)

The lane's Liberty came from ``write_timing_model`` on the placed partition. Although the session timed ideal clocks, the model carries ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs on ``core_clk`` of 1,106 and 2,160 ps, the delay of the unbuffered root net with 1,255 sinks. The top, still on ideal clocks itself, charged that to every path into a lane.

``flow/scripts/views.tcl`` now removes the clock tree path arcs from the written model, so the top sees the lane's registers on an ideal clock, as its own. The views must be written again with the arcs once the lane has a clock tree, and the top's tree balanced to them.

.. list-table::
   :header-rows: 1

   * - Lane view
     - Top WNS before repair (ps)
     - Top WNS placed (ps)
   * - with clock tree paths
     - -1,090
     - not reached
   * - without
     - above 0
     - 19.0

The 19.0 ps path was ``scan_in[9]`` to the first flop of chain 9 across most of the die, with the tester's value taken half a period after the edge. Since scan_in is held still in func, its input delay is now 0 at both levels.
