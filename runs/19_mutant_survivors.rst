Mutant survivors
================

The mutants check of clean-7 caught 26 of 30 mutants in the all draw and 15 of 20 in the control
draw. clean-9 and clean-11 drew the same mutants and gave the same figures, with the same nine
survivors:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Why no port shows it
   * - ``u_regs.u_cfg_req_sync.first_stage`` never reset
     - The first configuration handshake after ``rst_reg_n`` comes one ``clk_reg`` cycle earlier.
       The interface says only that ``STATUS`` reads 0 until the first copy arrives, so a check
       would have to copy the RTL's latency.
   * - ``u_capture.dropping`` stuck at 0
     - A dropped step's beats go to the bank that no step uses, and the next legal step writes
       every address before the correlator reads it.
   * - ``fir_en`` and ``corr_en`` stuck at 1
     - While each unit is idle, every register behind these gates holds its value or sits behind a
       closed gate of its own. The correlator's sample chain follows the capture memory's read
       data, but every value that it uses is read again first, and its coefficient is zero between
       passes. No case in which the held and the new value differ at the ports could be built.
   * - ``u_ref_a.rdata`` never reset
     - Every use comes two cycles after a fresh read.
   * - ``u_fir.lag_valid`` stuck at 1 in ``deconv_read``
     - It adds reads in the extra lag period only; lag 0 is already in the result register when
       they land, and the next interpolation clears the sum.
   * - ``u_cal.bist_read_first`` never reset, and ``macro_bist_en & macro_bist_men`` stuck at 1 in
       ``u_cap_b``
     - They differ only in the cycle in which the enables have dropped before a core reset, or
       with ``test_mode`` or ``scan_en`` raised; the MISR is cleared at each run's start.
   * - ``u_control.stage2_bank`` never reset
     - It is loaded when a step enters stage 2, before any read.
   * - ``u_cap_a.bist_read_first`` stuck at 1 in ``u_cap_a.bist_enable`` (release 1.2 only)
     - Proved equivalent on release 1.1's run. On release 1.2's the same proof ended at its time
       limit (below).

The bench's ``test=mbist_fault`` run (``2a074ce``) now places its stuck bit in a macro of every
wrapper type (CAP A, PROFILE A, MAGNITUDE B, ACC and CALIBRATION), checks that exactly those
macros' fail flags and signatures change, and then resets the core at a random point of a third
BIST run and checks that ``STATUS`` and ``MBIST_STATUS`` read no run and no stale result and that
the next run gives the expected signatures. It was seen to fail with a fault in a macro that the
bench does not expect (``signature of u_ref_b is 5919 ... expected c63f``, 6 errors) and with an
RTL copy whose BIST state is not reset (12 errors). It catches no survivor of this draw. The stuck
bit is stuck at 0 only; a stuck-at-1 case needs a second fault setting in the SRAM model or a
thirteenth bench run, over the twelve that the sign-off command allows.

Control mutants on releases 1.1 and 1.2
---------------------------------------

The control draw reads 15 of 20 on release 1.1 and 14 of 20 on rel-1.2a and release 1.2, with the
RTL, the bench and the sign-off command's version unchanged. The two draws differ in one mutant,
as their ``mutants.csv`` files show. Mutant 99 (``u_memories.u_cap_a.bist_read_first`` stuck at 1
in ``bist_en | bist_misr_clear | bist_read_first``, the logic of ``u_cap_a.bist_enable``) was
proved equivalent on release 1.1, where its sequential proof (``proofs/spread99.log``) ended
``Property proved`` after 9.74 s under a CPU limit of 15 s, and the draw took mutant 114 in its
place, which the bench catches. On release 1.2 the same proof's log stops at 10.77 s with no
result, so the mutant counts as a survivor and no other was drawn. By release 1.1's proof no bench
can catch it, so it stands in the table above without a new test. The 14 of 20 rests on a proof
that ended close to its time limit on one run and past it on the next.
