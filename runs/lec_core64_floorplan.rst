lec_core64: from the column plan to the pinwheel
================================================

The first floorplan of lec_core64 followed the plan: two macro columns with a lane channel between each
coefficient macro and its history macro, and a hub column between them with ``u_state`` turned R90. It placed and
built its clock tree with timing met, and then could not be routed. The figures below are from the flow's logs and
from three-iteration global routes of the placed databases (``global_route -congestion_iterations 3``), whose
congestion reports were binned into 124 um tiles.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup after placement
     - Global route overflow
   * - 1
     - column plan, ``u_state`` on the hub's west side
     - +0.83 ns
     - 12,233 after 3 iterations (Metal2 7,176, Metal4 4,104); none converged in 50
   * - 2
     - ``u_state`` R270 on the hub's east side, clear of the lane mouths
     - +0.74 ns
     - 11,370 (Metal4 9,562); still over after 30
   * - 3
     - lanes round the core, lane cells returned to their own half, column gaps blocked
     - -2.60 ns
     - 7,826 (Metal4 6,759)
   * - 4
     - stray lane cells mirrored into their half
     - -1.25 ns
     - 17,184
   * - 5
     - pinwheel, every macro at an edge with its pins facing the middle
     - +0.73 ns
     - 1,617; 15 after 50 iterations
   * - 6
     - pinwheel, upper scan pins moved off Metal5 over the east macros into a gap between them
     - +1.00 ns
     - see the first pass

Cause. Every overflowing gcell of runs 1 to 4 had a capacity of 0: the wires crossed a column's middle macros from
north to south. The macros block Metal1 to Metal4, and Metal5 runs east to west, so no wire can cross them that way.
Placement estimates every wire as a straight line and cannot see this, so it put cells of one lane in both channels
of its column (398 of lane 0's cells in the other channel in run 2), in the 40 um gaps between the middle macros,
and buffers of broadcast nets wherever the straight lines met. The 147 nets that then spanned a column north to
south could only detour through the hub column, up to 1.5 mm, and the global router searches only near each net.
Moving ``u_state`` off the north-west lane's mouth, reordering the lanes so that one link of the history chain
instead of two runs north to south, blocking the gaps and moving stray cells back each took some overflow away, but
the moved cells stretched lane 2's multiplier paths by up to 8.6 ns, and the overflow stayed in the thousands.

Fix. The pinwheel puts two lane macros at each edge, flush with one corner, their pins facing the middle, so the
logic forms one region that no net has to leave. The remaining overflow of run 5 was the four upper scan pins, whose
wires crossed the turned east macros on Metal5 beside their supply via stacks; they now enter by a gap between the
two east macros. The clock tree builder also put about 600 buffers at the die's edge behind the edge macros, from
where legalization pushed them into the notches and crowded their routes; the flow now moves each such buffer to
the nearest point of the middle before legalization.
