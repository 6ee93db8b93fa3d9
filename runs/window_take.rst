Window take at the ingress FIFO
===============================

The workload's input rate is measured at the rasterizer ports, where the 128-row ingress FIFO hides every window stall shorter than its depth. ``make bench-internal`` and ``make bench-internal REV=final`` build the testbench with ``QFM_TB_INTERNAL``. They count the quads that the window takes from the FIFO over the span of the port figure, from 2,000 to 36,000 cycles after the stream starts, and read the FIFO count at both ends of the span. On commit 76fd0c1 (and again on e17e969 for the base revision) both revisions missed both limits of the Verification section of the specification.

::

  FIGURE quads_per_kcycle 2000
  FIGURE window_quads_per_kcycle 1999
  FIGURE fifo_growth_rows 9
  workload: ingress FIFO holds 3 rows at the start of the span, 12 at its end, 12 at most
  BENCH FAIL test=workload cycle=36276: window takes 1999 quads per 1000 cycles from the ingress FIFO (2000 needed), which grows by 9 rows (2 allowed)

Cause
-----

A scratch build of the same bench, not kept, bound a monitor into ``qfm_window`` and ``qfm_select`` and printed the room flag, span, head group, entry flags, ``fire``, the hold count and the issue ready flag in every cycle of the base run. The window stalled in 9 cycles of the span. In 8 of them the span stood at 31 or 32 slots, so the registered room flag was low, and the warp fired in that same cycle freed the last valid entries of the head group. The head advanced in that cycle, and the room flag, which is registered from the span, rose one cycle later. One such cycle of the base run::

  fire=1 hold=0 blocked=1 iready=1 chosen=fc04
  take=0 room=0 span=32 adv=1 head=1 nvalid=23 valid=fffc04ff free=00fc0400

The ninth stall came one cycle before such a fire, while the 4-cycle warp spacing held it back. The head group was left with open entries by the warp before, which had fired on a snapshot taken one cycle before the pressure close reached them and so took eight younger entries instead.

Fix
---

The row take gets a second room flag, ``take_room_q``, which also rises when the next cycle's fire will drain the head group. The selector decides that a cycle ahead from registers and from the issue stage's next ready state. While the window is blocked the next fire is certain once the spacing ends and the issue stage can take a warp, and it takes every valid head group entry when all of them are ready and none is of another draw than the oldest. ``row_take`` stays an AND of four registers, and the new OR sits on the room comparisons, not behind the merge terms of the update loop. ``window_blocked`` keeps the plain room flag, because it is what makes that fire certain. The slots of the old head group are written at the edge that frees them, which the pack's crossed register already allows, since it captures the chosen entries at that edge.

The monitor also flagged every row taken with the plain room flag low and no head advance in the same cycle. Over the twelve bench runs and further seeds of the workload, back-pressure and holes runs, in both revisions, the new flag took up to 838 rows per run that way and the monitor flagged none.

Results
-------

===========  ===========  =================  ============  ================  ======
Revision     RTL          Port rate          Window take   FIFO rows, start  Growth
                                                           and end
===========  ===========  =================  ============  ================  ======
base         e17e969      2,000              1,999         3 and 12          9
base         70de923      2,000              2,000         3 and 3           0
final drop   76fd0c1      2,000              1,999         3 and 7           4
final drop   70de923      2,000              2,000         3 and 3           0
===========  ===========  =================  ============  ================  ======

Rates are quads per 1,000 cycles, from ``make bench-internal`` and ``make bench-internal REV=final`` with ``NUM_CORES=3``. The 70de923 rows were run on its RTL before two comments were reworded, and were not repeated on the commit itself. ``test=token_write`` passes in both: 167 (base) and 139 (final drop) oldest-warp tokens met an issue write, and the first record came at most 5 cycles after the token. ``make function NUM_CORES=3`` on 70de923 passes both revisions. Its figures are those of e17e969 or better: 2,000 quads per 1,000 cycles, warp gap 4 cycles, merge rate 16% and 18%, holes run 1,998 quads per 1,000 cycles, and token to record 4 cycles in both revisions, where the final drop had 5. ``make mutant-proofs`` passes.

Open
----

The residual stall of the Cause section remains. Seed 1 of the workload, which the bench and this check run, no longer meets it, but the scratch build met it once in seed 21 of the base revision and once in seeds 21, 22 and 23 of the final drop (growth 1 row, window take 1,999). Before the change those seeds grew by 3 to 7 rows in the base revision. Its cause is the selector firing on eight candidates from a snapshot that does not yet show the pressure close, and it is not changed here.

Commit ec5899a removed that cause: a fire waits one cycle when a close at its edge has made ready a head group entry in front of its candidates (specification, Selection and issue). With it, ``make bench-internal`` on commit 4ab4fb2 passes both revisions, seeds 21, 22 and 23 of the workload pass in both (window take 2,000, growth 0), and ``test=merge_stream`` takes 2,000 quads per 1,000 cycles with no growth. Seed 25 of the base workload and seed 3 of the final drop's now lose one window cycle (growth 1 and 2 rows, window take 1,999). There the head group holds entries of two draws, so the warp stops at the second draw and the group cannot drain in one warp. This is another cause, which the held fires moved into these seeds, and it is open.

In the same scratch build, seed 23 of the base workload fails the per-sample order check (``sample 0 at (3955,2449): quad 5056 leaves after quad 37814``). The later quad is number 70,592, whose 16-bit sequence number wrapped, and the earlier one is 37,814, so the records leave in order. The check resets a position's history only when the position's last record is at least 32,768 quads old, so a quad that covers only other samples of the position in between keeps sample 0's old sequence number, which is then compared across the wrap. Which quad did that here was not traced. The records leave in order, so this is a weakness of the order check, and the bench was not changed.

``make function NUM_CORES=3`` draws its mutants from the text of each expression, so the new and split expressions moved the draw. On e17e969 it left survivors 26 (bit 4 of the entry age, proved), 31 (``empty1_q`` stuck at 1 in ``near_merge1``, not proved) and 106 (the withdraw term of the unpack's head flag, proved), for 28 of 30 and 19 of 20. On 70de923 it leaves 1, 28, 105 and 110, for 28 of 30 and 18 of 20. Survivors 28 and 105 are the proved age and withdraw mutants. Two are new. Survivor 1 holds bit 0 of ``count_q`` at 0 in ``count_full_next`` of the window, so an entry stays open after its last merge until another close rule reaches it. That delays its warp but changes no record, and no bench run measures the delay. Survivor 110 inverts a term of the selector's ``count_sum``. Neither is answered here.

``make synth REV=base NUM_CORES=3`` gives 70,253 cells and 9,066.4 um2 of cell area on 70de923, against 68,282 cells and 8,918.8 um2 on e17e969 (+1,971 cells, +1.7% area, one flip-flop more). The change adds one register and a few gates, so most of the growth is the synthesis restructuring the window's logic, which was not traced and no timing was run on it.
