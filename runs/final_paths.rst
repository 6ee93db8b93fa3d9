Worst placed paths of the final drop
====================================

The final drop (``MERGE_WAYS`` = 3, RTL of commit a1abbee) places at 47.5% in the base revision's outline with setup -302.0 ps at SS and ideal clocks, against -6.9 ps for the base revision. Its failing endpoints were read with ``make worst-paths REV=final NUM_CORES=2`` at commit 94ee593, one session at the slow corner on the flow's ``3_place.odb`` and ``3_place.sdc`` with placement parasitics. The same command with ``REV=base PATH_SLACK_MAX=300`` gave the base revision's figures, on the placed database of the clean-checkout run of commit ac559bf. The script keeps the worst path to each endpoint and groups the endpoints by start and end register array.

::

    final 3_place, 3039 endpoints below 0 ps at slow in 44 groups (start array, end array), worst first
       slack   ends  arrival  cells  logic  start unit  end unit   start -> end
      -302.0     92   1232.8     16     12  u_unpack    u_unpack   u_unpack.g_buffer[*].remaining_q[*] -> u_unpack.frag_data[*]
      -223.0     24   1158.5     17      7  u_window    u_ingress  u_window.reset_q -> u_ingress.queue_row_q[*][*]
      -216.6     75   1122.6     14     12  u_unpack    u_unpack   u_unpack.g_buffer[*].remaining_q[*] -> u_unpack.skid_data_q[*]

Worst groups
------------

Arrival is the data path delay from the launching clock edge, clock-to-output included (from ``cmpl_valid`` it includes the 500 ps input delay). Levels count the cells on the path, and the logic levels leave out buffers and inverters. The merge-way registers hold primitives B and C.

==========================================================  =========  =========  =======  ======  =====  ========
Start and end                                               Endpoints  Slack, ps  Arrival  Levels  Logic  Base, ps
==========================================================  =========  =========  =======  ======  =====  ========
``u_unpack`` ``remaining_q`` to ``frag_data``               92         -302.0     1232.8   16      12     +90.9
``u_window.reset_q`` to ``u_ingress`` ``queue_row_q``       24         -223.0     1158.5   17      7      +228.6
``u_unpack`` ``remaining_q`` to ``skid_data_q``             75         -216.6     1122.6   14      12     +126.2
``u_unpack`` ``remaining_q`` to ``remaining_q``             34         -204.8     1139.7   16      11     +205.3
``u_unpack`` ``remaining_q`` to ``buffer_free_q``           1          -168.8     1099.7   14      11     +112.9
``u_unpack`` ``token_q`` to ``outstanding_q``               229        -162.2     1102.0   17      12     +145.5
``u_ingress.head_valid`` to ``key_match0_q``                32         -159.5     1094.1   15      9      +11.9
``u_window.draw_change0_q`` to key ``tag_q``                383        -123.9     1050.2   16      9      +12.2
``u_window.draw_change0_q`` to ``key_match1_q``             31         -119.9     1057.6   17      10     +9.8
``u_window.draw_change0_q`` to ``position_match1_q``        32         -112.9     1047.7   17      10     +27.2
``u_ingress.head_valid`` to ``same_draw_q``                 1          -108.7     1040.9   11      6      +132.7
``u_window.draw_change0_q`` to key ``draw_q``               333        -107.8     1054.7   16      10     +49.8
``u_window.draw_change0_q`` to ``open_q``                   32         -104.5     1045.5   18      11     +25.1
``u_ingress.head_valid`` to ``draw_change1_q``              1          -104.4     1051.1   12      7      +132.6
``u_window.draw_change0_q`` to merge-way ``tag_q``          63         -103.9     1050.5   17      10     +75.2
``u_ingress.head_row_q`` to merge-way ``sequence_q``        44         -103.7     1050.8   18      10     +48.3
``u_ingress.head_valid`` to ``key_match1_q``                1          -99.1      1040.2   13      8      +9.8
``u_window.draw_change0_q`` to key ``sequence_q``           497        -94.6      1041.1   17      10     +31.9
``u_window.draw_change0_q`` to merge-way ``sequence_q``     127        -89.8      1027.8   15      10     +48.3
``u_clock_gen.ctl_rst_core_n`` to merge-way ``tag_q``       6          -83.2      1004.1   14      8      +75.2
``cmpl_valid`` to ``u_unpack`` ``token_q``                  9          -82.5      991.6    5       2      +139.4
==========================================================  =========  =========  =======  ======  =====  ========

The arrival and depth columns come from the group's worst path. The base column is the base revision's worst slack into the same end array from any start (``worst_paths_3_place_slow.txt`` of both runs), so its start may differ. The 23 groups not listed fail by 74.0 ps or less and end in window, select and unpack registers. The pack stage has no failing endpoint: its worst group, ``group_select_q`` to ``pack_scatter``, passes with +5.4 ps (13 logic levels) against +61.8 ps in the base revision.

Three-way paths
---------------

Two of these paths grow with ``MERGE_WAYS`` in the RTL.

The record build in ``qfm_unpack`` is the worst. Each record buffer chooses its next two records among ``SLOTS * MERGE_WAYS`` candidates, 24 instead of 16, by a prefix OR over ``remaining_q`` (``any_before``, ``two_before``), then selects the slot's 88 scatter bits and the primitive's sequence number and owner codes, builds the pair and loads the output or skid register. In the excerpt the choice (the MAJ, AO21, AND5 and NAND3 cells) ends at 674.6 ps, before any record data moves:

::

    164.44  164.44 ^ u_unpack.g_buffer[0].remaining_q[4]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
    141.70  306.15 ^ place23139/Y (BUFx2_ASAP7_75t_L)
     63.12  369.27 ^ _084871_/Y (MAJx2_ASAP7_75t_L)
    129.53  643.02 ^ _084892_/Y (AND5x1_ASAP7_75t_L)
     31.57  674.60 v _084921_/Y (NAND3x1_ASAP7_75t_SL)
    137.01  940.06 v _086655_/Y (OA211x2_ASAP7_75t_SL)
     61.53 1232.76 v u_unpack.frag_data[113]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)

The change is to register the one-hot choices ``first`` and ``second`` beside ``remaining_q``, computed from its next value, so that the record build starts from registers. The records can then leave in the same cycles, so the token-to-record bound need not change, but the new loop from the choices through the next remaining set back to the choices must itself be timed. Written as a branch for ``MERGE_WAYS`` > 2, it leaves the base revision's netlist as it is. The same registers shorten the groups into ``skid_data_q``, ``remaining_q`` and ``buffer_free_q``, which share the prefix.

The window's merge loop is the second. ``draw_change0_q`` (through ``close_all0``) and the head row's key match reach ``merge_into0`` of all 32 entries, whose OR ``merge0`` decides whether quad 0 or quad 1 fills the first new slot (``first_is_quad1``), and that choice then selects the 86 bits of key data broadcast to all 32 entries. With a third primitive the coverage union has three terms, and the head row's tag, sequence number and coverage load 64 merge-way registers per bit instead of 32. Two changes shorten it. The write data of the merge ways can be selected from registered terms alone (``hit0 & key_match0_q`` and ``count_q`` give the way that quad 0 would fill), so that only the write enable waits for the merge decision. In the ``g_way`` branch for ``k`` = 2, which the base revision does not build, this leaves the base netlist unchanged. The key fields still wait for ``allocate0``, and a copy of the head row's tag, sequence and coverage bits for the merge ways, registered in ``qfm_ingress``, would halve the broadcast load. That copy changes the base netlist too.

Other paths
-----------

The prefetch buffer, the token classification, the completion input and the control-reset mux have the same RTL in both revisions and are slower only because the final drop fills more of the same outline. ``row_take`` (from ``u_window.reset_q``, ``room_q`` and ``compare_valid_q``) selects the data inputs of the prefetch buffer ``queue_row_q`` (320 bits a row) through six buffer stages, three of them BUFx24, which take 463 ps of the path. A clock gate on each row of that buffer, enabled from the pop and landing terms, would leave ``row_take`` one gate enable to drive. The token classification (``token_q`` to ``outstanding_q``) decodes the token's warp ID into 256 flag updates, and the completion input path (``cmpl_valid`` to ``token_q``) fails its 470 ps inside budget by 82.5 ps. The control-reset mux (``ctl_rst_core_n``) reaches the window's merge-way writes and the selector's draw terms through ``merge_enable``.

Before the channel-mouth blockages were added to the flow the final drop placed at +18.3 ps (run table, RTL of 75a4c17, 46.9%), so the same logic depth met the period there, and most of the loss comes from placement in the fuller outline with the blockages rather than from the longer three-way logic alone. The base revision places at 38.5% with the same blockages, at -6.9 ps.

Not checked
-----------

Only the slow corner at placement was timed, with ideal clocks and estimated wires. The proposed RTL changes were not written or tried for this report (see Record choice and merge-way data). The pack stage, which is being split into two stages separately, is not among the failing groups of the placed final drop, but it is the worst path of the routed base revision (-154.8 ps at sign-off), and it is 56 to 93 ps slower in the final drop at placement than in the base revision, so it will fail once the final drop is routed unless it is split. The final drop has no clock tree or routed database, so hold and the routed setup are not known.

Record choice and merge-way data
--------------------------------

Two of the changes above were then written, each in a branch that only the final drop builds (commits fdea052 and 26abbdb). Neither has been placed.

In ``qfm_unpack`` each record buffer holds its two choices in one-hot registers (``first_q`` and ``second_q``, 24 bits each, 96 flip-flops in the two buffers) beside ``remaining_q``. They load the lowest two records of ``nonempty`` at the edge that loads ``remaining_q``. On a transfer they load the second choice and the third record, or the third and fourth records, and the third and fourth come from a prefix over ``remaining_q`` without the current two. The take decision therefore steers only the mux in front of the registers, while the prefix runs from registers beside it, and the loop back to the choices holds the OR of ``second_q`` (``has2``), the take terms and that mux. ``has3`` is the OR of the records behind the two choices. The record build and the pair and skid data start from flip-flops, so the 674.6 ps of choice logic in the excerpt above leaves the groups into ``frag_data``, ``skid_data_q``, ``remaining_q`` and ``buffer_free_q``. One path is new. It runs from ``slots_q`` through ``nonempty`` and its prefix into the choice registers, in the cycle in which a buffer becomes ready.

In ``qfm_window`` primitive C (the ``g_way`` branch for ``k`` = 2) selects its write data from ``hit0``, ``key_match0_q`` and ``count_q`` with the two tail slots left out, which are all registers, so the merge decision reaches only the write enable. Quad 1 never writes that way alone while quad 0 hits the entry, because quad 1 merges at quad 0's position only behind quad 0's own merge, so the data written are the same. That argument rests on the bench alone, since the equivalence run below covers the base revision only. Primitive B and the key fields still select on the merge decision, and the copy of the head row in ``qfm_ingress`` was not made.

Checks
~~~~~~

All runs used two cores. The runs on 33c16b0 were made on a copy of that commit exported with ``git archive``, the others in the worktree on the commits named. The lock check is not applicable in either place, since no locked limits lie beside them.

===============================================================================================================  =======  ===================================================
Command                                                                                                          RTL of   Result
===============================================================================================================  =======  ===================================================
``signoff run signoff/qfm_final.toml -j 2 --only design,bench``                                                  33c16b0  bench 15 of 15
``signoff run signoff/qfm.toml -j 2 --only design,bench``                                                        33c16b0  bench 15 of 15
``signoff run signoff/qfm_final.toml -j 2 --only design,bench``                                                  fdea052  bench 15 of 15
``signoff run signoff/qfm_final.toml -j 2 --only design,bench``                                                  26abbdb  bench 15 of 15
``signoff run signoff/qfm_final.toml -j 2 --only lock,design,bench,coverage --out build/checks/function_final``  26abbdb  bench 15 of 15, coverage 3 of 3
``signoff run signoff/qfm.toml -j 2 --only lock,design,bench,coverage --out build/checks/function_base``         26abbdb  bench 15 of 15, coverage 3 of 3
``signoff run signoff/qfm_final.toml -j 2 --only lock,design,bench,mutants --out build/checks/mutants_final``    26abbdb  bench 15 of 15, mutants FAIL on a stale pending row
``scripts/base_equiv.sh --ref 33c16b0``                                                                          26abbdb  19,307 of 19,307 points proven
``scripts/base_equiv.sh``, with ``main`` at 4c08d7b                                                              26abbdb  19,278 of 19,278 points proven
``scripts/base_equiv.sh --ref 33c16b0`` on a changed copy                                                        26abbdb  4 of 19,307 points unproven, FAIL
===============================================================================================================  =======  ===================================================

Every bench log prints the same lines before and after the change in both revisions, apart from the source path and the simulator's wall time, so the records leave in the same cycles. Coverage is 100.0% of lines and branches in the final drop and 99.2% and 99.0% in the base revision.

=============================  =============  =============  ==============  ==============
Figure                         Base, 33c16b0  Base, 26abbdb  Final, 33c16b0  Final, 26abbdb
=============================  =============  =============  ==============  ==============
quads per 1,000 cycles         2,000          2,000          2,000           2,000
token to first record, cycles  4              4              4               4
least warp gap, cycles         4              4              4               4
merge rate                     16%            16%            18%             18%
workload cycles                36,244         36,244         36,208          36,208
holes run, quads per kcycle    1,998          1,998          1,998           1,998
=============================  =============  =============  ==============  ==============

``scripts/base_equiv.sh`` synthesizes the reference commit's RTL and the worktree's RTL at ``MERGE_WAYS`` = 2 with Yosys (``read_slang``, top ``qfm``, files from ``design.json``, ``synth -flatten -noabc``), cuts out the kit cells and macros, and runs ``equiv_make``, ``equiv_struct``, ``equiv_simple -seq 2`` and ``equiv_induct -seq 1``. Any unproven point fails it. Against 33c16b0 it proved all 19,307 points in 120 s. Against ``main`` at 4c08d7b, whose window, select, issue and top were changed meanwhile by a restructuring of the room flag, it proved all 19,278. On a copy in which the base branch's ``has3`` took ``any_before`` in place of ``two_before`` it failed with 4 points unproven (``has3`` of both buffers and their ``release_buffer``). ABC was left out of the synthesis, because after ABC the two netlists no longer matched structurally, and neither ``equiv_simple`` nor ``equiv_induct`` finished within 15 minutes.

The mutant run caught 28 of 30 mutants over all modules and 19 of 20 in control logic, above both bars (26 and 14). Two were proved equivalent and replaced in the first draw (25 and 28), and in the control draw one was proved (101) and one set aside by the tool's rule (105). The check still reported FAIL, only because the pending row ``qfm_final:mutants`` had nothing left to cover. The row is removed, and the run was not repeated. Four mutants fell in the new branch of the window (21, 93, 110 and 111), and the bench caught all of them. None was drawn in the new registers of the unpack. The survivors are listed below with their effect as read from the RTL.

======  ================================================================  ==========================================================================================
Mutant  Change                                                            Effect
======  ================================================================  ==========================================================================================
1       ``qfm_window.sv`` line 267, bit 0 of ``count_q`` stuck at 0       An entry is not closed by its count after its last merge and stays open until another
        in ``count_full_next``                                            close rule reaches it, which delays its warp but changes no record.
3       ``qfm_select.sv`` line 90, ``draw[j] != group_draw[head_group]``  The selector no longer stops at a ready entry of another draw, so a warp can take the next
        stuck at 0 in ``other_draw``                                      draw's ready entries behind the oldest draw's and give them the oldest draw's ID.
106     ``qfm_unpack.sv`` line 197, the withdraw term of ``head_flag_d``  The same survivor as in the base revision, proved to change no output by
        inverted                                                          ``make mutant-proofs`` (not rerun on this commit).
======  ================================================================  ==========================================================================================

Not run
~~~~~~~

Neither change was synthesized by the flow or placed, so its effect on the slack, the logic depth of the new loop and the area is not measured. Gate-level simulation of the final drop was not run. The window's new data select was not proved equivalent at ``MERGE_WAYS`` = 3. The runs used the branch's own bench, which predates the bench repairs and mutant proofs that ``main`` gained after 33c16b0.
