Clean rebuild of the full pass
==============================

``make signoff`` ran on a fresh clone of ``ef5fb06``, placed beside the project's own checkout so
that sign-off compared the locked files, with ``build/`` linked to an empty folder. Every stage
ran from nothing. The commit differs from the routed pass of runs/07_routing.rst only in the clock
tree's wire rule: the tree's nets take the default width and spacing (``-apply_ndr none``).

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - synthesis, floorplan, grid
     - 56, 74, 15
     -
   * - placement
     - 472
     -
   * - clock tree and its repair
     - 91, 156
     - tree database equal, byte for byte, to that of a second build from the same placement
   * - global route
     - 300
     - no overflow after 2 min 27 s of routing, 25.1% of the derated resources used
   * - detailed route
     - 4,221
     - 17,522 violations after the first iteration, 0 at the end; 2,478,903 um of wire and
       328,540 vias; antenna 39, then 2, then 1 before the last repair
   * - ECO
     - 2,172
     - see below
   * - final
     - stopped
     - ``[ERROR ODB-0390] order_wires failed: net net5657, shorts to another term``

On ``31bf0b0`` the same global route had spent 22 minutes of rip-up, most of it in rounds that
dropped the wider rule from one clock net at a time (``GRT-0273``), and ended with one overflowing
tile at the south mouth of the middle channel. With the default rule it converges in the first
rounds, so the router never refuses the guides.

ECO
---

The ECO read ``routed.spef`` and repaired with the placed cells locked::

    [INFO RSZ-0038] Inserted 31 buffers in 101 nets.       (56 slew, 14 fanout, 33 capacitance)
    WNS -3.055 ns, 944 violating endpoints  ->  WNS -0.774 ns, 252 endpoints (511 cells resized)
    [INFO RSZ-0032] Inserted 281 hold buffers.             (hold -0.183 -> +0.050 ns)
    eco: 1152 nets rerouted

Its detailed route went from 3,450 violations to 63 in four iterations and ended the twelfth with
25: 10 shorts, 4 cut shorts and 11 spacing violations, all at the pins of cells that the repair
had added or resized (``net5668``, ``net5691`` and ``net5692`` are new buffer nets). The final
stage then stopped in extraction on one of those shorts, so the default ``make signoff`` ends at
the final stage. A trial that removed the wires of the 27 nets named by the markers and routed
again made it worse (144, then 43 after five iterations) and was stopped. Repairs that add cells
after detailed routing are therefore left for the global route (runs/12_groute_repair.rst), and
the ECO remains open.

.. image:: img/pass3_final.png
   :width: 100%

The global-route congestion map shows the load north of the profile strip, where the nets to
PROFILE A and PROFILE B converge, and in the middle channel:

.. image:: img/pass3_groute_congestion.png
   :width: 100%

Sign-off
--------

The same checkout then ran ``make signoff FINAL_SOURCE=routed``, which takes the routed database
without the ECO: final 112 s, GDS 12 s, timing views 40 s and 39 s. Its sign-off run:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, structure, equiv, crossings (21), placement, antenna, bench (17),
       routing, parasitics, corners, coverage, grid, power, lvs, ir, exceptions, constrained, sdc,
       macros, rtl
     - pass
   * - slack
     - open: setup -3.902 ns in func at the slow corner (353 endpoints, TNS -314.4 ns), -2.932 ns
       in capture; outputs -1.762 ns; hold -0.134 ns at the fast corner (85 endpoints)
   * - electrical
     - open: slew over the limit at 267 pins at the slow corner (4.367 ns at ``fanout1683/A``),
       capacitance at 49 (690 fF at ``fanout1720/X``)
   * - clocks
     - open: clock slew over 150 ps at 10 of 4,513 pins at the typical corner (503.9 ps at
       ``u_memories.u_ref_a.read_last``)
   * - gatesim
     - fail on the pending list alone: every gate-level run passes, so the pending row of the
       bench fault has nothing under it and must go
   * - mutants
     - open: 24 of 30 in the all draw, 12 of 20 in the control draw (the bench of this commit,
       without the stuck-bit run)
   * - drc
     - markers at the macros (see below); extra deck 4 had not ended

The worst setup path in func is the one of the routed pass. Three hold buffers that the tree's
repair put on it cost 2.1 ns, and ``u_memories.g989`` drives the wire to PROFILE A at a slew of
3.8 ns::

     4   19.4657    0.1267    0.4334    3.8152 v u_mbist.state[3]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
     1    5.0813    0.0681    0.6864    4.5016 v hold6203/X (sg13g2_dlygate4sd3_1)
     1    4.8018    0.0663    0.6423    5.2771 ^ hold6204/X (sg13g2_dlygate4sd3_1)
     1   10.8218    0.1007    0.7455    6.3545 ^ hold6205/X (sg13g2_dlygate4sd3_1)
     3  301.2018    3.8252    2.9698    9.8823 ^ u_memories.g989/Y (sg13g2_nor2b_1)
     3  232.1617    1.4672    1.2860   12.0735 ^ fanout1127/X (sg13g2_buf_1)
                                       -3.9022   slack (VIOLATED)

The worst in capture runs from ``u_control.corr_start_q`` to the correlator's reference address,
and the worst hold in every mode from the TAP's done synchronizer to the data shift register.
The launch clock of the func path passes 14 balancing buffers (``delaybuf_203`` to ``216``, 1.36
ns) before the BIST engine's gate.

Own checks
----------

The project's checks ran on the same final netlist and SPEF, in a copy of the build folder, while
the deck check was still running.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift (``make scan-check``)
     - pass, 8 chains, 5,530 bits
   * - four-state start (``make fourstate-check``)
     - pass, no unknown control output in 2,000 cycles after reset
   * - insertion and skew (``make clock-check``)
     - fail: clk_core 2.934 to 3.519 ns at the slow corner, skew 0.584 ns (late skew 0.518 ns),
       in all four modes; 1.326 to 1.738 ns at the fast corner
   * - standard-cell power over full load (``make power``, extracted SPEF, typical corner)
     - idle 14.3% (pass, at most 15%), partial 55.3% (fail, at most 50%), fixed per-step stages
       27.4% (fail, at most 20%); 49.846, 27.565 and 7.126 mW of standard cells and 4.797 mW of
       macros at full load (estimates)
   * - flops behind clock gates (``make gating``)
     - pass, 98.40%, counted on the synthesized netlist, which is what ``make signoff`` passes it
   * - memory-enable duty (``make memduty``)
     - pass, no enable without an access in any of the three workloads
   * - outline and floorplan (``make floorplan-check``)
     - pass, 1905.60 x 1270.08 um, 3:2, 52% at the floorplan, 57.6% after placement repair

The clock check passes skew and fails insertion, so the skew row of the pending list is gone and
the insertion row carries 3.519 ns. The latest sinks again hang on the balancing chains of the
root net (runs/09_tree_latency.rst).

Deck check
----------

The kit's decks ran on the streamed GDS. The back-end deck reports 505 markers of ``M1.b`` and
the well deck 648 of ``NW.b1``; the front-end deck and the extra decks 0, 1, 2, 3 and 5 report
none. Extra deck 4 had run for close to three hours, single-threaded on the flat layout, without
ending when this record was committed, so the sign-off run has no verdict line and the deck check
is not judged in full. The markers found are floorplan faults, since every one lies at a macro:

- ``M1.b`` (Metal1 space) markers lie on the lines where two macros abut: REF A on REF B at
  y = 1,021.9 um, CAP A on CAP B at y = 248.1 um, and MAG A beside MAG B at x = 659.0 um. The
  macros draw Metal1 to their edges, so abutted macros need a gap.
- ``NW.b1`` (1.80 um of p-well between n-wells of different nets) markers lie along every macro
  edge that faces a row, for example 1.62 um between the n-well of REF A, which ends 0.23 um
  outside its outline, and the n-well of the first cell, which starts 0.16 um outside the row.
  The halo of 2.0 um is too small by about 0.2 um.

Neither was seen before, because the routed pass's deck check never finished. Both need a
floorplan change (a gap between abutted macros, a halo of at least 2.4 um) and a full rebuild.
