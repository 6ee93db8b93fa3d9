Bench, coverage and mutants
===========================

``make function`` runs ``signoff run signoff/qfm.toml --only lock,design,bench,mutants,coverage`` on the base revision and ``signoff run signoff/qfm_final.toml --only lock,design,bench,coverage`` on the final drop. Both revisions run the same twelve bench runs. The final drop has no mutant run, because the target does not ask for one (pending row ``qfm_final:mutants``). The figures of the workload run (``test=workload``) are the ones that sign-off records.

Run on commit a1abbee
---------------------

``make function NUM_CORES=3`` ran on 2026-12-21 from 12:17 to 12:24 UTC. The command line and its output are kept in the build folder's ``function.log``, which does not name the commit. Every input that the two ``report.json`` files list by hash (the RTL, the SRAM models, the reference model, the bench, ``design.json`` and ``designs/qfm_final.json``) equals the file in commit a1abbee, committed at 12:04 UTC, and none of them changed before commit 921e64a. Lines from the log:

::

    PASS  bench        15 of 15 items passed, 74 s
    PASS  coverage     3 of 3 items passed, 80 s
    PASS  mutants      2 of 2 items passed, 309 s
            note: survivor 27 (all): rtl/qfm_window.sv:407: bit 4 of 'age_q[i]' stuck at 0, in the logic of u_window.age_q
            note: survivor 106 (control): rtl/qfm_unpack.sv:198: 'withdraw & (warp_sent_id == id)' inverted, in the logic of u_unpack.head_flag_d
    figures: bench_quads_per_kcycle=2000 bench_token_to_record_max_cycles=4 bench_warp_gap_min_cycles=4 bench_merge_rate_pct=16 bench_cycles=36276 bench_holes_quads_per_kcycle=1998
    SIGNOFF PARTIAL qfm (not signed off): 5 passed
    signoff 1.6d: qfm_final (block, asap7)
    figures: bench_quads_per_kcycle=2000 bench_token_to_record_max_cycles=5 bench_warp_gap_min_cycles=4 bench_merge_rate_pct=18 bench_cycles=36254 bench_holes_quads_per_kcycle=1998
    SIGNOFF PARTIAL qfm_final (not signed off): 4 passed

The base misses four lines and two branches of coverage, all in ``qfm_pack.sv`` at lines 116, 117, 160 and 161, which handle a third primitive. Of the mutants drawn over all modules, two were proved equivalent and replaced. Of the control mutants, one was proved equivalent and one set aside by the tool's rule (RAM pins, unused reads or scan mode), and both were redrawn.

Mutant proofs
-------------

The two survivors are proved to change no output by ``make mutant-proofs`` (SymbiYosys, k-induction with Yices). It ran at 12:45 UTC on the same day, on files equal to those of commit 39b9ddf, which was committed 47 seconds later. Both tasks ended ``DONE (PASS, rc=0)`` with "successful proof by k-induction" (``age_saturation`` for survivor 27, ``head_flag`` for survivor 106).

Window change of commit 921e64a
-------------------------------

Commit 921e64a splits the window's next-state expression for ``open_q`` into named terms. Before the commit, Yosys compared the old and new ``qfm_window`` at ``MERGE_WAYS`` 2 and 3. The clock gate cell was read as a combinational model (``GCLK = CLK & (ENA | SE)``), the same in both designs:

::

    read_slang --top qfm_window -G MERGE_WAYS=N rtl/qfm_pkg.sv rtl/qfm_clock_gate.sv OLD_OR_NEW.sv
    proc; flatten; memory_map; opt_clean      (each design, then renamed gold and gate)
    equiv_make gold gate equiv
    equiv_simple -seq 2
    equiv_induct -seq 2
    equiv_status -assert

==========  ===========================================  ===============  ==================================
MERGE_WAYS  New module                                   Points           Result
==========  ===========================================  ===============  ==================================
2           as committed in 921e64a                      15,506           all proven (217 s)
3           as committed in 921e64a                      19,795           all proven (369 s)
2           the same, with the count term left out of    15,506           32 unproven (``open_q[31:0]``),
            ``open_next``                                                 ``equiv_status -assert`` fails
==========  ===========================================  ===============  ==================================

The last row is the bad input that shows the check failing. A first attempt kept the clock gate cell as a black box. It proved both good cases, but on the bad input it stopped with "No SAT model available for cell" on the gate instead of listing the unproven points, so the cell was given the model above and all three cases were run again.

Run on commit 72d7516
---------------------

``make bench NUM_CORES=2`` (06:57 UTC), ``make function NUM_CORES=2`` (06:59 to 07:07 UTC) and ``make mutant-proofs`` (07:08 UTC) ran on 2026-12-22 on commit 72d7516, which holds the window change and the comment edits. The lock check is not applicable in that checkout, which has no locked limits beside it. Lines from the output:

::

    PASS  bench        15 of 15 items passed, 77 s
    PASS  coverage     3 of 3 items passed, 77 s
    PASS  mutants      2 of 2 items passed, 341 s
            note: survivor 27 (all): rtl/qfm_window.sv:423: bit 4 of 'age_q[i]' stuck at 0, in the logic of u_window.age_q
            note: survivor 106 (control): rtl/qfm_unpack.sv:197: 'withdraw & (warp_sent_id == id)' inverted, in the logic of u_unpack.head_flag_d
    branches 99.016 % (at least 90), 302 of 305 covered; not rtl/qfm_pack.sv:116 (if), rtl/qfm_pack.sv:160 (if), rtl/qfm_window.sv:263 (cond_then)
    SBY [mutant_proofs_head_flag] DONE (PASS, rc=0)
    SBY [mutant_proofs_age_saturation] DONE (PASS, rc=0)

==============================  ===================  ===================  ===================  ===================
Figure                          Base, a1abbee        Base, 72d7516        Final drop, a1abbee  Final drop, 72d7516
==============================  ===================  ===================  ===================  ===================
quads per 1,000 cycles          2,000                2,000                2,000                2,000
token to first record, cycles   4                    4                    5                    5
least warp gap, cycles          4                    4                    4                    4
merge rate                      16%                  16%                  18%                  18%
workload cycles                 36,276               36,276               36,254               36,254
holes run, quads per kcycle     1,998                1,998                1,998                1,998
lines covered                   729 of 733 (99.5%)   736 of 740 (99.5%)   733 of 733           740 of 740
branches covered                299 of 301 (99.3%)   302 of 305 (99.0%)   301 of 301           305 of 305
mutants, all                    29 of 30             29 of 30             not run              not run
mutants, control                19 of 20             19 of 20             not run              not run
==============================  ===================  ===================  ===================  ===================

The bench figures and cycle counts are unchanged. The same two mutants survive, and both proofs still pass. The split adds a branch that the base revision cannot take: ``coverage_full_taken`` picks ``full_after_both`` only when both quads of a row merge into one entry, which needs three primitives. The final drop covers it. The expression held the same choice before, but coverage did not count it as a branch there.


Run on commit f706987
---------------------

The mutant run of commit 33c16b0 (``signoff run signoff/qfm.toml -j 3 --only lock,design,bench,mutants``) caught 27 of 30 and 18 of 20. Survivors 28 and 105 keep their numbers and their places (``qfm_window.sv:440``, ``qfm_unpack.sv:197``), and ``make mutant-proofs`` still proves both. Survivor 3 is new against the earlier records. Its proof in the sign-off ended without a verdict within its 20 s CPU limit (``proof3.log`` is empty). Survivors 1 and 110 change outputs and needed a better test.

=========  ==========================================================  ===============================================  ==========================================
Survivor   Change                                                      Rule it breaks                                   Answer
=========  ==========================================================  ===============================================  ==========================================
1          bit 0 of ``count_q[3]`` held at 0 in ``count_full_next``    an entry closes when it holds ``MERGE_WAYS``      ready spread trials in ``test=timeout``
                                                                       primitives, and eight ready entries fire a warp
3          ``other_draw[0]`` held at 0                                 none                                             proof task ``first_draw``
28         bit 4 of ``age_q`` held at 0                                none                                             proof task ``age_saturation``
105        withdraw term of ``head_flag_d`` inverted                   none                                             proof task ``head_flag``
110        ``b[1]`` inverted in the term ``a[7] & b[1]`` of the        a warp fires on eight candidates, and fewer      ready spread trials in ``test=timeout``
           ready count of the oldest 16 (``total_count``)              wait for the issue timer
=========  ==========================================================  ===============================================  ==========================================

Slot 3 is the only slot that mutant 1 touches. Its entry stays open after the merge that brings it to ``MERGE_WAYS`` primitives until another close rule reaches it, so a warp that needs it waits. In mutant 110, ``a`` counts the ready entries of the head group and ``b`` those of the next group. Seven ready entries in the head group and none in the next then count as eight, and seven and one do not. The contiguous runs of full quads in ``test=timeout`` start at the tail's place in its group, so they never held that split.

The new trials start from an idle window, whose tail the bench takes from the number of slots that have left in warps. Each fills the oldest 16 entries with open entries and ready ones, a ready entry being full or completed by merges in later rows. The 81 splits of 0 to 8 ready entries between the two groups run in random order, and then 64 trials with exactly eight ready entries, all completed by merges, put one of them on every window slot. With eight or more ready, the first warp must take eight entries and leave within 20 cycles of the quad that completed the eighth (11 cycles on the RTL). With fewer, no warp may leave within ``FLUSH_TIMEOUT`` (48) cycles of the first quad (59 to 107 cycles on the RTL).

Mutant 3 holds the draw compare of the first rotated entry at 0. When that entry is ready, it is the oldest ready entry of the head group and sets the warp's draw itself, so the compare is 0 wherever it counts. The task ``first_draw`` of ``make mutant-proofs`` proves this, and failed once when made to assert the same of ``other_draw[1]``.

The mutants' own runs repeat the failures (``mutants/runs/1.log.cmd`` and ``110.log.cmd``), and the same bench with no mutant passes:

::

    BENCH FAIL test=timeout cycle=15916: merge close at place 1: ready entries ac96 of 16 from place 0, the first warp left 48 cycles after the eighth was complete
    BENCH FAIL test=timeout cycle=8650: ready spread 8 then 8: ready entries ffff from place 0, the first warp took 7 entries

Seeds 21 to 24 of ``test=timeout`` on the mutant build also caught both and passed without a mutant.

Three weaknesses of the bench were fixed on the same branch. Each fix was seen to fail on a bad input in a temporary copy of the bench that is not kept.

- The pressure guard counted the tail at the last allocation, one slot short. A directed probe with 15 open entries, an entry in the last slot of the second group, 8 more allocations and then a disjoint quad at that entry's position failed with the old guard on a false merge fault ("warp 1 slot 7 at (900,50) merges quads 15, the merge rule gives an entry of 2 from quad 15"), because the pressure close had closed the entry. The fixed guard refuses the probe ("directed stimulus lands where a pressure close may have closed the entry (8 allocations later)"), and with 7 allocations both pass and the quad merges. The fixed guard also refused the ``FLUSH_TIMEOUT`` 8 boundary row of ``test=timeout``, so that row now carries the merging entry on quad 1.
- The per-sample order check compared 16-bit sequence numbers and lost track across the wrap, so ``test=workload +seed=23`` failed with "sample 0 at (3955,2449): quad 5056 leaves after quad 37814". It now compares acceptance indices and passes. A copy that held back one record after the 70,000th quad and checked it after a younger record at the same samples failed with "sample 0 at (4896,7937): quad 4108 leaves after quad 4143".
- ``test=token_write`` timed its token from the last issue write, whose spacing varies from 4 to 11 cycles, and 167 of 383 tokens met a write. It now sends the token in the cycle after ``u_select.fire``, and 375 of 376 meet one (360 of 362 in the final drop). A copy that sent it one cycle later failed with "only 0 oldest-warp tokens met an issue write, 100 needed".

``signoff run signoff/qfm.toml -j 3 --only lock,design,bench,mutants,coverage --out build/checks/function`` and ``signoff run signoff/qfm_final.toml -j 3 --only lock,design,bench,coverage --out build/checks/function_final`` ran on commit f706987 (15:53 to 16:11 UTC on 2026-12-22), followed by ``make mutant-proofs``, ``make bench-internal REV=base NUM_CORES=3`` and ``make bench-internal REV=final NUM_CORES=3``. Later commits of the branch change only ``doc/`` and ``runs/``. Lines from the output:

::

    PASS  bench        15 of 15 items passed, 149 s
    PASS  coverage     3 of 3 items passed, 156 s
    PASS  mutants      2 of 2 items passed, 548 s
            note: survivor 3 (all): rtl/qfm_select.sv:90: 'draw[j] != group_draw[head_group]' stuck at 0, in the logic of u_select.other_draw
            note: survivor 28 (all): rtl/qfm_window.sv:440: bit 4 of 'age_q[i]' stuck at 0, in the logic of u_window.age_q (Yosys's $memrd_v2, pin DATA, bit 4 of 8)
            note: survivor 105 (control): rtl/qfm_unpack.sv:197: 'withdraw & (warp_sent_id == id)' inverted, in the logic of u_unpack.head_flag_d
    figures: bench_quads_per_kcycle=2000 bench_token_to_record_max_cycles=4 bench_warp_gap_min_cycles=4 bench_merge_rate_pct=16 bench_cycles=36244 bench_holes_quads_per_kcycle=1998
    signoff 1.6d: qfm_final (block, asap7); logs in /var/cache/qfm-wt-mut-build/checks/function_final
    PASS  bench        15 of 15 items passed, 111 s
    PASS  coverage     3 of 3 items passed, 111 s
    figures: bench_quads_per_kcycle=2000 bench_token_to_record_max_cycles=4 bench_warp_gap_min_cycles=4 bench_merge_rate_pct=18 bench_cycles=36208 bench_holes_quads_per_kcycle=1998
    SBY [mutant_proofs_first_draw] DONE (PASS, rc=0)
    SBY [mutant_proofs_head_flag] DONE (PASS, rc=0)
    SBY [mutant_proofs_age_saturation] DONE (PASS, rc=0)

==============================  ===================  ===================
Figure                          Base, 33c16b0        Base, f706987
==============================  ===================  ===================
mutants, all                    27 of 30             28 of 30
mutants, control                18 of 20             19 of 20
survivors without a proof       1, 3, 110            none
lines covered                   not run              744 of 750 (99.2%)
branches covered                not run              306 of 309 (99.0%)
``test=timeout`` cycles         9,175                22,890
all twelve runs, wall time      3.5 s                4.7 s
==============================  ===================  ===================

The final drop covers 750 of 750 lines and 309 of 309 branches. The base revision misses the third-primitive branches at ``qfm_pack.sv`` lines 129 and 178 and the branch at ``qfm_window.sv`` line 260, which needs both quads of a row merged into one entry. The base revision's workload figures equal those of the mutant run on 33c16b0, and ``make bench-internal`` gives 2,000 quads per 1,000 cycles taken by the window with no FIFO growth in both.

The order check can fail only on an order that the slot checks of the bench have already passed, because the bench assigns the quads of a slot from a queue per position in acceptance order. A fault of record order in the design therefore shows as a tag or coverage fault of a warp first.

Not run
-------

Mutants on the final drop, gate-level simulation, and a second seed for any bench run in the sign-off configurations. The equivalence check was run with a script outside the repository, since the project keeps no RTL-to-RTL check of its own.
