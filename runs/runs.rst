Runs
====

One row per flow run that decided something. Stage is the last stage reached. WNS and TNS are setup figures at SS (placement with ideal clocks, 5% derates, 30 ps uncertainty). Hold, overflow and DRC count need a clock tree and routing, so they stand as "none yet" until a run reaches those stages. Area is standard-cell area at the last stage.

=================  ==========  ========  =========  ==========  ========  =========  ==========  =========================
Run                RTL         Stage     WNS, ps    TNS, ns     Hold      Overflow   DRC         Area, um2
=================  ==========  ========  =========  ==========  ========  =========  ==========  =========================
depth 24, synth    17:50       synth     none yet   none yet    none yet  none yet   none yet    7,936 (62,404 cells)
depth 40, synth    17:50       synth     none yet   none yet    none yet  none yet   none yet    10,361 (81,800 cells)
final, synth       18:35       synth     none yet   none yet    none yet  none yet   none yet    11,686 (95,324 cells)
base, place 1      a25e3a8     place     -312.9     not kept    none yet  none yet   none yet    10,439
base, place 2      b8e179e     place     -192.6     -37.9       none yet  none yet   none yet    not kept
base, place 3      18:35       place     -256.8     -26.5       none yet  none yet   none yet    10,234
base, place 4      0357c00     place     -58.0      -0.7        none yet  none yet   none yet    not kept
base, place 5      ef9f03f     place     18.9       0.0         none yet  none yet   none yet    10,000 (71,541 cells)
base, place 6      3bd6203     place     18.9       0.0         none yet  none yet   none yet    10,000 (same as place 5)
base, cts + grt    18:35       grt       -403.2     -492.4      -76.0     0          none yet    10,825 (81,821 cells)
final, synth       75a4c17     synth     none yet   none yet    none yet  none yet   none yet    11,234 (88,019 cells)
final, place       75a4c17     place     18.3       0.0         none yet  none yet   none yet    12,258 (utilization 46.9%)
pass 1, grt try 1  cd60b36     grt       stopped    stopped     stopped   GRT-0273   none yet    not kept
pass 1, grt try 2  cd60b36     grt       failed     failed      failed    238        none yet    not kept
pass 1, grt        13ad651     grt       0.1        0.0         +1.3      0          none yet    not kept
pass 1, route      13ad651     route     not done   not done    not done  0          239         not finished
pass 1, route 2    13ad651     route     not done   not done    not done  0          156         not finished
mouth trial        1298bb3     place     45.6       0.0         none yet  none yet   none yet    10,014
full, place        a1abbee     place     -6.9       -0.1        none yet  none yet   none yet    10,073 (utilization 38.5%)
full, cts          a1abbee     cts       0.8        0.0         -106.5    none yet   none yet    10,695 (78,691 cells)
full, grt 1        30e9953     grt       stopped    stopped     stopped   0          none yet    not kept
full, grt 2        084ec43     grt       -21.2      -0.6        -113.4    0          none yet    not read
full, final        084ec43     final     -128.9     -44.1       -97.3     0          243         11,002 (82,410 cells)
clean, grt         e047cc1     grt       -68.3      -22.7       -113.4    0          none yet    not read
balance, grt       c89b8ae     grt       -30.2      -2.2        -100.8    0          none yet    not read
clean, final       e047cc1     final     -161.7     -108.9      -99.5     0          752         11,002 (82,410 cells)
clean 2, grt       ac559bf     grt       -30.2      -2.2        -100.8    0          none yet    not read
clean 2, final     ac559bf     final     -154.8     -56.9       -105.1    0          523         10,841 (80,242 cells)
clean 3, place     33c16b0     place     -90.0      -0.2        none yet  none yet   none yet    10,152 (utilization 38.8%)
clean 3, grt       33c16b0     grt       19.3       0.0         -32.5     0          none yet    not read
clean 3, final     33c16b0     final     -45.1      -2.6        -37.9     0          73          11,169 (82,978 cells)
clean 3, eco       cbd85dd     final     -34.9      -1.2        -0.1      0          5           11,173 (83,027 cells)
final 3, grt       33c16b0     grt       failed     failed      failed    292        none yet    not read
final 4, grt       4c08d7b     grt       failed     failed      failed    587        none yet    not read
clean 4, place     bdd0d0f     place     21.6       0.0         none yet  none yet   none yet    10,079 (utilization 38.6%)
clean 4, grt       bdd0d0f     grt       44.8       0.0         -97.4     0          none yet    not read
clean 4, route     bdd0d0f     route     not read   not read    not read  0          47          not read
clean 4, eco       bdd0d0f     final     -5.7       -0.01       +0.1      0          0           11,132 (82,840 cells)
final 5, grt       bdd0d0f     grt       failed     failed      failed    1,104      none yet    not read
final 6, grt       bdd0d0f     grt       failed     failed      failed    2,091      none yet    not read
final 7, grt       bdd0d0f     grt       -49.1      -0.05       -154.1    0          none yet    not read
final 8, grt       a9d2ab4     grt       56.9       0.0         -71.0     0          none yet    not read
final 8, route     a9d2ab4     route     not read   not read    not read  0          2           not read
final 8, eco       5456d3c     final     -6.9       -0.06       -2.0      0          0           13,996 (102,847 cells)
tree 1, grt        7a960d6     grt       55.9       0.0         -76.4     0          none yet    not read
tree 2, grt        4ab24b5     grt       18.0       0.0         -110.2    0          none yet    not read
tree 2, route      4ab24b5     route     -58.5      -1.84       -54.2     0          0           not read
tree 2, eco        4ab24b5     final     -62.9      -2.61       -17.4     0          0           11,022 (81,214 cells)
tree 3, grt        d0c4acc     grt       -18.3      -0.18       -95.6     0          none yet    not read
final 9, route     4ab24b5     route     not read   not read    not read  0          0           not read
final 9, eco       4ab24b5     final     -9.4       -0.02       +0.1      0          0           14,041 (103,542 cells)
clone, cts         4ab24b5     cts       61.0       0.0         -148.5    none yet   none yet    not read
clone, grt         4ab24b5     grt       -57.8      -20.8       -150.9    0          none yet    not read
bufx16f, grt       4ab24b5     grt       -42.6      -18.5       -95.0     0          none yet    not read
base 5, grt        8804a18     grt       -18.3      -0.18       -95.6     0          none yet    not read
bufx16f 2, grt     3e92474     grt       23.0       0.0         -51.2     0          none yet    not read
bufx16f 2, route   3e92474     route     -49.3      -2.61       -25.2     0          0           not read
bufx16f 2, eco     3e92474     final     -31.6      -1.26       -15.5     0          0           11,202 (83,118 cells)
bufx16f 2, eco 2   e028047     final     -29.6      -0.87       -0.7      0          0           11,210 (83,230 cells)
final 10, grt      3e92474     grt       -0.8       -0.001      -81.2     0          none yet    not read
final 10, route    cb65f51     route     -50.5      -0.51       -7.2      0          0           not read
final 10, eco      cb65f51     eco       -33.9      -0.23       +0.3      0          0           not read
repairs, place     0d96f0b     place     7.0        0.0         none yet  none yet   none yet    not read (69,673 cells)
repairs, grt       0d96f0b     grt       13.2       0.0         -146.8    0          none yet    not read
repairs, route     0d96f0b     route     -75.6      -2.43       -34.1     0          0           not read
repairs, eco       0d96f0b     eco       -39.5      -1.61       +0.3      0          804         not read
final 11, place    0d96f0b     place     6.0        0.0         none yet  none yet   none yet    not read (87,426 cells)
final 11, grt      0d96f0b     grt       -82.6      -2.41       -130.6    0          none yet    not read
repairs, eco 2     5f5bc16     eco       -39.3      -1.60       +0.3      0          0           not read
repairs, eco2      5f5bc16     final     -29.2      -1.47       +0.3      0          0           11,148 (82,079 cells)
final 12, place    e5725f6     place     -19.4      -0.28       none yet  none yet   none yet    not read
final 14, place    5468850     place     -244.5     -7.98       none yet  none yet   none yet    not read
final 15, place    391f1c5     place     6.9        0.0         none yet  none yet   none yet    not read
final 15, cts      391f1c5     cts       60.3       0.0         -122.7    none yet   none yet    not read
final 15, grt      391f1c5     grt       29.4       0.0         -113.1    0          none yet    not read
base 7, place      391f1c5     place     53.3       0.0         none yet  none yet   none yet    not read
base 7, cts        391f1c5     cts       52.7       0.0         -103.8    none yet   none yet    not read
base 7, grt        391f1c5     grt       5.6        0.0         -99.8     0          none yet    not read
skip 1, place      acc3d72     place     -44.0      -4.0        none yet  none yet   none yet    not read
skip 2, place      18cf54b     place     -54.7      -30.4       none yet  none yet   none yet    not read
skip 3, place      2e1738c     place     -99.3      -180.6      none yet  none yet   none yet    not read
skip 4, place      be496e5     place     -110.3     -164.9      none yet  none yet   none yet    not read
skip 5, place      784c2d2     place     -3.5       -0.01       none yet  none yet   none yet    not read
skip 5 final       784c2d2     place     -11.8      -0.15       none yet  none yet   none yet    not read
base 8, place      9617b81     place     9.3        0.0         none yet  none yet   none yet    10,215.1 (utilization 39.1%)
base 8, cts        9617b81     cts       55.9       0.0         -140.8    none yet   none yet    not read
base 8, grt        9617b81     grt       -8.0       -0.02       -127.4    0          none yet    not read
base 8, route      9617b81     route     -45.4      -25.63      -19.3     0          0           not read
base 8, eco        9617b81     eco       -59.8      -31.38      +0.5      0          0           not read
base 8, eco2       9617b81     final     -57.3      -11.11      +0.5      0          0           11,309.0 (83,303 cells)
final 16, place    9617b81     place     16.9       0.0         none yet  none yet   none yet    12,956.2 (utilization 49.6%)
final 16, cts      9617b81     cts       33.1       0.0         -90.3     none yet   none yet    not read
final 16, grt      9617b81     grt       45.3       0.0         -98.7     0          none yet    not read
final 16, route    9617b81     route     -25.4      -0.16       -23.9     0          0           not read
final 16, eco      9617b81     eco       -14.5      -0.03       met       0          0           not read
final 16, eco2     9617b81     final     -21.4      -0.026      +0.2      0          0           14,054.3 (102,108 cells)
final 17, eco      9617b81     eco       -10.1      -0.06       -33.6     0          0           not read
final 17, eco2     9617b81     final     -7.0       -0.047      -0.013    0          0           14,054.9 (102,117 cells)
=================  ==========  ========  =========  ==========  ========  =========  ==========  =========================

The repairs and final 11 rows are the runs of the RTL of f522282 from fresh clones of 0d96f0b; repairs, eco 2 and eco2 are its base route's ECO rounds again with the ECO stage of 5f5bc16, and final 12 to 15 and base 7 are runs of the same RTL with later flows (*ECO rounds in sessions of their own, and the final drop's output registers*; final 13, the later clocking of gates, kept no figure). Their hold is the worse of SS and FF, in the flow's two-corner session at global route and in the ECO stage's one-corner sessions after routing (*Both revisions after the window, counter and reset repairs*).

The skip rows are placements of the base revision (and of the final drop in skip 5 final) with earlier forms of the window's draw skip, each stopped after placement, and base 8 and final 16 are the layout runs of the RTL of 9617b81, with both repairs of the window and the control reset (*Window at draw changes, and AXI responses at a control reset*). Base 8 went on from its saved global route through route, both ECO rounds and sign-off (SIGNOFF OPEN, 25 checks pass), and final 16 and final 17 through the final drop's route stage, both ECO rounds and sign-off; their hold after routing is the worse of the ECO stage's one-corner sessions. Final 16 and final 17 are the final drop's two ECO rounds and sign-off on that one route, with the rounds of 0bf62ec and then those of 9895464, which try each resize on the extraction and move tree buffers to their registers.

The clock tree and global route row is the first run of those stages, on the third placement, before repair after global routing (hold at SS).

The pass 1 rows are the first full pass of the base revision on the frozen RTL, with hold as the worse of SS and FF after repair. The DRC counts of the route rows are the router's markers after its tenth pass in the first run and its fourteenth in the second, from the same global route, when the record was written (*First full pass of the base revision*). The mouth trial row is the placement with the channel-mouth blockages, made with 3 threads before the commit that adds them to the flow.

The full rows are the pass from the RTL of commit a1abbee to GDS, with hold as the worse of SS and FF in the flow's two-corner session. The final row gives the whole sign-off run's setup and hold (worst of SS, TT and FF) and the router's markers after its last pass (*Full pass of the base revision*).

The clean 2 rows are the single ``make signoff`` from a clean clone of ac559bf with 12 threads. The grt row gives hold as the worse of SS and FF in the flow's two-corner session. The final row gives the whole sign-off run's worst setup and hold of every mode and corner, and the router's markers after pass 10, the cap. The sign-off run was repeated on the same databases after a stale pending row was removed, with the same slacks.

The clean rows are the single ``make signoff`` from a clean clone of e047cc1, at global route and at the whole sign-off run (worst setup and hold of every mode and corner, router markers after pass 15). Its final stage and sign-off ran after a restart in the same clone. The balance row is the same stage with the clock gates balanced again on the global routes, run with 3 threads from the same tree database. Both grt rows give hold as the worse of SS and FF in the flow's two-corner session (*Clean-checkout passes of the base revision*).

The final 8 rows go on from the global route of a9d2ab4 in the same clone: the route stage with its markers at pass 10, then the ECO round of 5456d3c, the final stage and the whole sign-off run (worst setup and hold of every mode and corner). The tree rows are the base revision with the lowest tree buffers moved to their loads (7a960d6) and with a clock buffer for each SRAM as well (4ab24b5), both with hold as the worse of SS and FF in the flow's two-corner session (*Lowest tree buffers by their loads, and the final drop routed*). The final 9 row is the final drop's route stage on its global route with the flow of 4ab24b5, stopped before its ECO round (same record). The tree 3 row is the base revision with tree buffers every 40 um, its route stopped at the start (same record). The tree 2 route and eco rows of 4ab24b5 come from the ECO stage's one-corner sessions and, for eco, the whole sign-off run (worst setup and hold of every mode and corner, *Routed base revision of 4ab24b5 and its clock tree*).

The final 9 eco row is the final drop's ECO round, final stage and whole sign-off run (worst setup and hold of every mode and corner) on the route of the final 9 row. The clone rows are the base revision's tree stage and global route with the clock gates cloned by location (third trial, ``QFM_GATE_CLONE``), on the placement of 4ab24b5 with the flow of d0c4acc, and the bufx16f row the same global route with ``BUFx16f`` tree buffers; hold is the worse of SS and FF in the flow's two-corner session (*Final drop with the flow of 4ab24b5, and clock gates cloned by location*).

The base 5 row is the global route of the flow of 8804a18 on a fresh placement, a repeat of the tree 3 row. The bufx16f 2 rows are the base revision with the tree of 3e92474 on the same placement: global route (hold as the worse of SS and FF in the flow's two-corner session), the route stage and the ECO stage's one-corner sessions before the round (hold at FF), the ECO round of 3e92474 with the final stage and the whole sign-off run, and the ECO round of e028047 on the same route with its sign-off (worst setup and hold of every mode and corner). The final 10 rows are the final drop's global route on the tree of 3e92474 its route stage with the ECO stage's one-corner sessions before the round, and the same sessions after the ECO round (hold at FF) (*Base revision with BUFx16f tree buffers*).

The final drop was also placed on the RTL of a1abbee with the channel-mouth blockages (utilization 47.5%, setup -302.0 ps at SS). That run has no row, and its record is *Placement of the final drop and pin comparison*.

Records, by title:

- *Clean-checkout passes of the base revision*: the clean-checkout passes, the global-route balance and the hold measurement trial
- *Base revision with BUFx16f tree buffers*: the base revision on the tree of 3e92474 from placement to sign-off, the ECO round of e028047 on its route, the final drop's global route on that tree, and the attempts made so far in each open class (base 5, bufx16f 2, final 10)
- *Full pass of the base revision*: RTL to GDS and the whole sign-off run
- *First full pass of the base revision*: the first full pass and the placement trials
- *Placement of the base revision*: the placements of the base revision
- *Placement of the final drop and pin comparison*: the final drop's placement on a1abbee and the pin comparison of the two revisions
- *First clock tree and global route of the base revision*: the first clock tree and global route
- *Window depth from the first synthesis*: depth from the first synthesis
- *Router hot spot at the scatter field's northwest corner*: what the router's last markers of the ac559bf run sit on
- *Clock tree trials on the placed base revision*: the tree builder with a trunk, split gates and its own balancing
- *Window take at the ingress FIFO*: the rate at which the window takes quads from the ingress FIFO
- *Worst placed paths of the final drop*: the failing paths of the placed final drop, grouped by register array
- *Bench, coverage and mutants*: ``make function`` on both revisions, the mutant proofs, the equivalence check of the window change, and the selector trials and bench repairs that answer survivors 1, 3 and 110
- *Clean-checkout run of commit 33c16b0*: the base revision from a fresh clone to GDS and sign-off with the pack split and the flow repairs, 73 router markers, and the final drop's failed global route at two placement densities
- *Clean-checkout run of commit bdd0d0f*: the base revision with the RTL of 2b755fc, the row gap, the deeper corner box and the 60 ps setup margin
- *Final drop's global route at the field's west column*: the final drop's overflows along x = 80 to 100 um, the nets across that line, and the record-buffer band that removed them (final 5 to 7)
- *Routed base revision of 4ab24b5 and its clock tree*: the ECO round and sign-off of the base route of 4ab24b5, the routed tree against its estimates, and the tree trials judged on global-route parasitics
- *Final drop with the flow of 4ab24b5, and clock gates cloned by location*: the final drop's ECO round, sign-off, pin comparison and views with the flow of 4ab24b5, and the clock gates cloned by location, judged on global routes, and tree buffers of other strengths (final 9 eco, clone, bufx16f)
- *Lowest tree buffers by their loads, and the final drop routed*: the tree buffers moved to their loads, a clock buffer for each SRAM, the final drop's route, ECO round, sign-off and views, and the pin comparison of the routed databases (final 8, tree 1 and 2)
- *Both revisions after the window, counter and reset repairs*: the base revision placed, routed and through its ECO stage, and the final drop placed and globally routed, with the RTL of f522282 (repairs, final 11)
- *ECO rounds in sessions of their own, and the final drop's output registers*: the base route of f522282 through both ECO rounds and sign-off with the ECO retry of 5f5bc16, the route's setup loss, the trials on the final drop's tree stage and output registers, and the base revision with the flow of 391f1c5 (repairs, eco 2 and eco2, final 12 to 15, base 7)

- *Window at draw changes, and AXI responses at a control reset*: the draw skip and the earlier pressure close, the forms of the skip tried at placement, the control reset's dropped responses, and the layout runs of 9617b81 (skip 1 to 5, base 8, final 16)
