First full pass
===============

The pass was started with ``make route`` on a clean checkout of commit ``8615c93`` (the RTL that
was then frozen), with ``build/`` linked to an empty folder, and the checkout was moved to
``63da7bd`` and then ``b2759df`` for the tree and routing fixes below; the stages before each fix
kept their inputs, so their results were kept. Synthesis, floorplan, grid and placement ran once from nothing; the tree, its repair
and routing were started again after the fixes below, each time from the saved database of the
stage before. Timing is from the flow's own reports at the slow corner (1.08 V, 125 C) with 5% OCV
and 250 ps of setup uncertainty, and hold at the worse of that and the fast corner (1.32 V,
-40 C), on estimated
parasitics unless extraction is named.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Cells and area
   * - synthesis
     - --
     - --
     - --
     - 38,143 cells
   * - placement
     - 0.000
     - 0.000
     - not repaired
     - 1,259,793 um2 with macros, 54%
   * - tree and repair
     - +0.006
     - 0.000
     - +0.043
     - 1,354,443 um2, 58%; 889 hold buffers, 792 repair buffers on 23 nets
   * - global route
     - not reached
     - --
     - --
     - overflow, see below

Placement reached a func WNS of 0.000 ns at the slow corner with scan flops and clock gates in.

Clock tree
----------

The tree is built by ``flow/cts.tcl`` at the slow corner alone, since with both corners loaded the
builder stops at its dummy loads (CTS-0118). Two faults of the first tree were fixed in the same
script before repair:

- The builder left the root buffer of each small gated tree (the lane clocks, the read-data
  registers) driving 16 to 32 leaf buffers, against Liberty's fanout limit of 8, which binds
  clocks too. ``split_fanout`` adds 18 buffers, each at the middle of at most eight loads.
- The command gate of the configuration copy hangs on the free clock. The builder balanced it
  with a chain of 21 delay buffers and overshot the rest of the tree: its sinks were the latest
  at 3.16 ns. The chain is cut until the gate's latest sink is under 2.9 ns, which removed 3
  buffers here.

The repair session (``flow/cts_repair.tcl``) reads the implementation SDC with the tree in place,
so that the port budgets follow it, and repairs setup and then hold at both corners::

    [INFO RSZ-0038] Inserted 792 buffers in 23 nets.
    [INFO RSZ-0046] Found 759 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 889 hold buffers.

    Clock clk_core (slow corner, no derates)
      2.471   network latency u_correlator.g_lane[0].u_lane.sum_q[2]$_DFF_PN0_/CLK
      2.894   network latency u_core_config.u_reg_alive_sync.first_stage$_DFF_PN0_/CLK
      0.423   skew

Most of the 792 buffers are the scan enable's tree. In the earlier flow the implementation SDC was
the func SDC, which holds ``scan_en`` at 0 by case analysis, so repair never buffered its net of
4,391 scan flops and the slew at each ``SCE`` pin read 84.6 ns. The stages from the tree on now
read ``flow/implementation.sdc``, which leaves the scan enable free with the core's port budget.

The worst setup paths after repair end in the FIR's product registers (+0.006 ns), and the worst
hold paths are scan paths into the BIST result and control registers (``SCD`` pins, +0.043 ns),
all within the 0.05 ns hold margin of the repair.

Global routing
--------------

Global routing did not converge. With 0.65 and 0.5 of Metal2 and Metal3 held back, as in the
placement estimate, it was still overflowing after three rounds of 50 rip-up iterations (about
25 minutes), each round taking the non-default rule off more clock nets (GRT-0273). It was
stopped and started again with 0.5 and 0.35 held back and the overflow left to the detailed
router; that run was still in its rip-up rounds when this record was written::

    Layer     Direction    Resources     Resources    Reduction (%)
    Metal2     Vertical       438823        207268          52.77%
    Metal3     Horizontal     572913        365034          36.28%
    Metal4     Vertical       444397        355712          19.96%
    Metal5     Horizontal     535439        434636          18.83%

The placement's own congestion estimate (``placed_congestion.rpt``) locates the cause: 121 of
its 125 overflowing tiles lie in the profile strip (y 433 to 498 um), most of them over PROFILE B
at x 1,400 to 1,900 um, with a capacity of 0 and one net each (``cap_rdata[5]``, ``gclk_fir``,
``fir_interp_allow`` and repair nets). The SRAMs block Metal1 to Metal4 and Metal5 runs east to
west, so a north-south net can cross the 1.65 mm strip only in its 83.8 um middle channel (review
item R8). PROFILE B ends at the core's east edge, so nets between the east logic north and south
of the strip have no nearer crossing.

.. image:: img/pass1_placed_congestion.png
   :width: 600

The fix belongs to the floorplan. The strip is 1.65 mm long in a 1.885 mm core, so PROFILE B was
moved west to leave a 40 um channel at the east edge, which gives the east half a crossing of
its own, and the middle channel narrowed from 83.8 to 44.0 um. The change was judged at placement
(``make place`` on commit ``fa4c37c``, the RTL of ``aa54a65``), with the same congestion estimate:

.. list-table::
   :header-rows: 1

   * - Floorplan
     - Overflowing tiles (estimate)
     - Func WNS placed (ns)
   * - PROFILE B at the east edge (this pass)
     - 154
     - -0.006
   * - 40 um channel east of PROFILE B
     - 3
     - 0.000

.. image:: img/east_channel_congestion.png
   :width: 600

The floorplan and CI checks pass on it. A routing trial on this placement (``make route`` on
``fa4c37c``) gave after the tree and its repair a setup WNS of -0.002 ns, hold +0.046 ns, 902 hold
buffers and a clk_core insertion of 2.484 to 2.991 ns (skew 0.506 ns, placement estimates), but
global routing was still in its rip-up rounds after 25 minutes, when the trial was stopped. The
placement estimate counts the design before the tree and its 1,700 repair and hold buffers, so
the east crossing alone does not settle the congestion. The next step is a global route with a
bounded number of rip-up rounds, whose congestion report then shows where the overflow remains.

Other faults found
------------------

- ``clk_core`` and ``rst_core_n`` are placed by location with ``place_pin``, which takes the pin's
  center, so both pins stood half outside the south edge (GRT-0036). Fixed in ``flow/pins.tcl``
  after the pass had placed them; the pass keeps the old pins.
- The trial-tree netlist puts partial load at 55.7% and the fixed stages at 28.4% of full load
  (estimates, placement parasitics, make power with ``MEASURE_ODB``). The tree's 282 balancing
  buffers are all ``sg13g2_buf_16`` and sit below the free-running root gate, where they take
  5.1 mW at every load. Smaller delay cells or fewer balanced branches are the next step.
- The crossings check found the BIST busy bit synchronized from a decode of the state register
  (design review E7). The RTL was changed after this pass.

Not run in this pass: detailed routing, antenna repair, fill, the ECO, the final database, GDS,
the hand-off views, the full sign-off run, and the own checks on the final netlist (the scan shift
and four-state simulations and the clock and power scripts ran on a trial-tree netlist instead).
