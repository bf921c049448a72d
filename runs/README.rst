.. ============================================================================
.. README.rst : run table of okenite_dpd
.. ============================================================================

=====================
Okenite-DPD run table
=====================

1. Runs
=======

The following table lists the runs that decided something, newest last. Slack
is the worst clk_core setup slack at SS (0.63 V, 100 C) with the 5% derates
and the setup uncertainty. Before the clock tree it is taken with ideal clocks
and placement parasitics, and hold is not judged. Overflow is that of the
global route estimate after placement. Area is the standard-cell area without
taps and SRAMs.

=====  ========================  ==========  =========  ========  ======  =========  =====  ===========  ==============
Run    Record                    Stage       WNS (ps)   TNS (ps)  Hold    Overflow   DRC    Area (um2)   IR VDD / VSS
=====  ========================  ==========  =========  ========  ======  =========  =====  ===========  ==============
1      first_synthesis.rst       synthesis   n/a        n/a       n/a     n/a        n/a    8,936        n/a
2      first_placement.rst       placement   +33.9      0         n/a     not run    n/a    10,044       n/a
3      first_placement.rst       placement   +18.8      0         n/a     0          n/a    10,063       n/a
4      layout_runs.rst 1         placement   +23.2      0         n/a     0          n/a    n/a          n/a
5      layout_runs.rst 2         clock tree  +20.7      0         +9.7    n/a        n/a    n/a          n/a
6      layout_runs.rst 3         routing     +11.7      0         +12.5   0          0      n/a          n/a
7      layout_runs.rst 4         sign-off    +18.5      0         -8.3    0          0      n/a          n/a
8      layout_runs.rst 5, 6      sign-off    +22.8      0         +12.2   0          0      10,601       n/a
9      signoff_run.rst           sign-off    +22.8      0         +12.2   0          0      10,601       4.98 / 12.5%
10     signoff_run.rst           sign-off    +22.8      0         +12.2   0          0      10,601       4.98 / 12.5%
11     grid_runs.rst 1           sign-off    +22.8      0         +12.2   0          0      10,601       4.98 / 12.5%
12     grid_runs.rst 2           sign-off    +25.4      0         +7.4    7          0      10,494       1.63 / 1.29%
13     signoff_release.rst       sign-off    +25.4      0         +7.4    7          0      10,493       1.63 / 1.29%
14     release_1_1_runs.rst 1    sign-off    +19.5      0         -11.8   9          0      9,582        1.53 / 1.55%
15     release_1_1_runs.rst 2    sign-off    +20.7      0         +6.0    1          0      9,543        1.53 / 1.56%
16     signoff_release_1_1.rst   sign-off    +26.1      0         +15.5   3          0      9,551        1.53 / 1.56%
17     eco_release_1_2.rst 2     sign-off    +26.1      0         +15.5   n/a        0      9,559        1.53 / 1.56%
18     eco_release_1_2.rst 3     sign-off    +26.1      0         +15.5   n/a        0      9,559        1.53 / 1.56%
19     eco_release_1_2.rst 3     sign-off    +26.1      0         +15.5   n/a        0      9,559        1.53 / 1.56%
20     release_1_3.rst 2         routing     +16.7      0         +16.2   0          0      9,568        n/a
21     release_1_3.rst 2         placement   n/a        n/a       n/a     n/a        n/a    n/a          n/a
22     release_1_3.rst 2         routing     +22.9      0         +16.1   0          0      9,657        n/a
23     release_1_3.rst 2         sign-off    +27.0      0         +13.5   0          0      9,657        1.54 / 1.56%
24     release_1_3.rst 2         sign-off    +31.1      0         +15.6   n/a        n/a    n/a          n/a
25     release_1_3.rst 4         sign-off    +31.1      0         +15.6   0          0      9,671        1.53 / 1.56%
26     release_1_4.rst 1         sign-off    +31.1      0         +15.6   0          0      9,671        1.53 / 1.56%
27     release_1_4.rst 2         frozen      n/a        n/a       n/a     n/a        n/a    9,671        n/a
28     release_1_4.rst 2         sign-off    +31.1      0         +15.0   n/a        0      9,671        1.53 / 1.56%
29     release_1_4.rst 2         sign-off    +31.1      0         +15.5   n/a        0      9,671        n/a
30     release_1_4.rst 4         sign-off    +31.1      0         +15.5   n/a        0      9,671        1.54 / 1.56%
31     release_1_4.rst 5         sign-off    +31.1      0         +15.5   n/a        0      9,671        1.54 / 1.56%
32     placement_2_0.rst 2       placement   -23.6      -68.6     n/a     0          n/a    9,121        n/a
33     placement_2_0.rst 3       placement   +17.3      0         n/a     0          n/a    9,173        n/a
34     placement_2_0.rst 3       placement   +17.5      0         n/a     0          n/a    9,169        n/a
35     placement_2_0.rst 7       clock tree  +18.5      0         +14.8   n/a        n/a    9,590        n/a
36     placement_2_0.rst 7       global      +9.6       0         +14.7   0          n/a    9,700        n/a
                                 route
37     placement_2_0.rst 7       routing     +15.1      0         +15.9   0          0      9,794        n/a
38     release_2_0.rst 1, 2      routing     +9.2       0         +15.0   0          0      9,532        n/a
39     release_2_0.rst 3         placement   n/a        n/a       n/a     n/a        n/a    n/a          1.52 / 1.64%
40     release_2_0.rst 3         placement   n/a        n/a       n/a     n/a        n/a    n/a          1.60 / 1.77%
41     release_2_0.rst 4         sign-off    +14.6      0         +13.7   0          0      9,621        1.73 / 1.76%
42     release_2_0.rst 3         routing     +14.9      0         +15.8   0          0      9,528        1.52 / 1.68%
43     release_2_0.rst 5         sign-off    +21.5      0         +15.2   0          0      9,614        1.52 / 1.68%
44     release_2_0.rst 6         sign-off    +21.5      0         +15.2   0          0      9,614        1.52 / 1.68%
45     release_2_0.rst 7         sign-off    +21.5      0         +15.2   0          0      9,614        1.52 / 1.68%
46     release_2_1.rst 2         sign-off    +23.7      0         +15.3   0          0      n/a          n/a
47     release_2_1.rst 3         sign-off    +23.4      0         +15.3   0          0      9,651        n/a
48     release_2_1.rst 5         sign-off    +23.4      0         +15.3   0          0      9,651        1.47 / 1.63%
49     release_2_1.rst 6         sign-off    +23.4      0         +15.3   0          0      9,651        1.47 / 1.63%
50     release_2_2.rst 1         sign-off    +31.7      0         +15.2   0          0      9,687        1.48 / 1.64%
51     release_2_2.rst 2         sign-off    +31.7      0         +15.2   0          0      9,687        1.48 / 1.64%
52     release_2_2.rst 3         sign-off    +31.7      0         +15.2   0          0      9,687        1.48 / 1.64%
=====  ========================  ==========  =========  ========  ======  =========  =====  ===========  ==============

Run 1 is the sizing synthesis that set FIT_COLUMNS. Run 2 is the first
placement of the whole RTL. Run 3 is the placement before the scan chains
were stitched. Its report quoted 11 tracks of overflow, which was an
intermediate iteration of the router, and the final total was 0 (layout_runs.rst,
section 1). Runs 4 to 8 take the design through the clock tree, routing and
the sign-off command's slack, electrical and clocks checks. From run 5 on, hold
is the worst hold slack at FF, and from run 6 on the DRC column counts the
router's violations. Run 7's hold miss was in shift mode, at the first flop
of one chain. Run 9 is the whole sign-off run of make signoff on a clean checkout, with DRC
and LVS clean, and run 10 its recorded rerun, which ends SIGNOFF OPEN with the
static IR drop as the one open item. Both are in signoff_run.rst, and run 10
wrote runs/signoff.csv. Run 11 is the earlier grid rebuilt on the frozen
outline, whose drop was split by grid level, and run 12 the grid designed to
the drop budget, judged by the sign-off command's layout, slack, power and ir
checks run alone. Its overflow is that of the route stage's global route,
seven gcell edges on M6 one track over, which detailed routing cleared. The IR
column gives the static drop of each rail as a share of the supply. Run 13 is
make signoff on a clean checkout of the release commit, which ended SIGNOFF
PASS, wrote runs/signoff.csv and gives the five worst paths of each mode and
corner. Runs 14 to 16 carry the area recovery of release 1.1 (its synthesis
runs are in area_recovery.rst) on the outline derived again from it, with
the SRAMs placed against the bump array. Run 14's hold miss was shift hold at
a scan input, run 15 was the release candidate, whose scan inputs held only
+6.0 ps, and run 16 is make signoff on a clean checkout of release 1.1's
commit, which ended SIGNOFF OPEN with only the release's die goal open and
wrote runs/signoff.csv. Their overflow is the route stage's global route,
nine, one and three gcell edges one track over, which detailed routing
cleared. Runs 17 to 19 are the release 1.2 change on release 1.1's routed
database: run 17 its development, judged by the sign-off command's checks in
groups, run 18 make signoff on a clean checkout of commit 7bd3ffe, which
signed off release 1.1 (OPEN on its die goal alone) and the change (SIGNOFF
PASS) and wrote the change's rows of runs/signoff.csv, and run 19 the same on
the release commit ac77be2, with the same layout and figures and the release
bars. The change routes its
nets incrementally, so no overflow is reported. Runs 20 to 25 are release
1.3, a new layout with spare cells: run 20 without spares, runs 21 to 24 the
spares' development (run 21 stopped at its placed DEF, whose spare flops had
open clock pins, and run 24 was judged by the slack check alone), and run 25
make signoff on a clean checkout of the release commit 750b1c4, which ended
SIGNOFF OPEN with only release 1.1's die goal open and wrote
runs/signoff.csv, followed by the release bars. Slack and hold of runs 20
and 22 are the routing stage's report. Runs 26 to 31 are release 1.4, the
metal-only change on release 1.3's spares: run 26 rebuilt release 1.3 and
anchored the change's start to run 25, run 27 tried the change on copies of
the start (judged by the frozen and equivalence checks), run 28 was the
change by make, whose hold read 14.96 ps against the 15 ps kept (the table
rounds it), run 29 the change with the CTRL bit moved in chain 13, judged by
the sign-off command's checks in groups, and run 30 make signoff on a clean
checkout of the release candidate f26b305, which ended OPEN for release 1.3
on its die goal and FAIL for the change on one fault check whose command
remade the faulty copy (fixed at 6902e57), and wrote runs/signoff.csv,
followed by the release bars on its build with the fixed configuration. Run
31 is make signoff on a clean checkout of 6902e57, after the machine was
replaced, which ended OPEN for release 1.3 on its die goal and SIGNOFF PASS
for the change, with run 30's figures and records, followed by the release
bars on its build. The change routes its
nets incrementally, so no overflow is reported.
Runs 32 to 34 are trial placements of release 2.0 at the 1.1 GHz grade on
release 1.3's floorplan, each built from a clean export of its commit: run 32
the RTL as it came to the grade, run 33 the same RTL with synthesis counting
the constraints' 5% derate, and run 34 main at d4f379c with the round
controller's interlock fix. Their slack is the placement report's, within the
specification's 5% of the period in runs 33 and 34.
Runs 35 to 37 are one build of main at fb2b607, whose netlist and placement
equal run 34's, taken through the clock tree (run 35), the route stage's
global route (run 36) and the detailed route (run 37) at the grade. Their
slack and hold are the stage reports' (run 36's from a copy of the stage
report script that reads the global route estimate, kept in the build folder),
and the overflow is that of the global route of runs 36 and 37.
Runs 38 to 45 are release 2.0's layout and release. Run 38 adds the scan
chain order by clock leaf and the ECO at the start of make final, and its
slack and hold are the ECO's own figures. Runs 39 and 40 are grid trials on
placed copies, with the instance power of run 37 reduced to each copy, so
only their drop is given. Run 41 is make signoff with --record on a clean
checkout of bcf5253, SIGNOFF PASS, whose port hold at FF read under the 15
ps kept (its record was not committed). Run 42 is the development build with
the ECO reading the SDC again and the SRAM grid at 1.08 um, and its drop is
that of a power table reduced to its instances. Run 43 is make signoff with
--record on a clean checkout of the release candidate 4d86aab, which ended
SIGNOFF PASS with every own check passed and wrote runs/signoff.csv. Run 44
is the release bars on run 43's build at the release commit 5d3a425, and run
45 a clean make signoff of 5d3a425 without --record.

Runs 46 to 49 are release 2.1's layout and release, the RTL of release 2.0
with four faults mended. Run 46 is the first layout, whose sign-off checks in
groups failed electrical on the scan_en tree's slew. Run 47 is the layout
with the scan nets' slew margin raised, judged by the checks in groups (its
power and ir checks failed on the bench of that moment). Run 48 is make
signoff with --record on a clean clone of the release candidate e402cbc,
which ended SIGNOFF PASS with every own check passed, wrote runs/signoff.csv
and built the same final DEF as run 47. Run 49 is the release bars on run
48's build at the release commit 78150bc. The excerpts ending in _2_1 belong
to runs 48 and 49, and crossings_reset_2_1.txt holds the crossing check without the
reset entry of scheme other on release 2.0 and on run 46.

Runs 50 to 52 are release 2.2's layout and release, the RTL of release 2.1
with the swap hold of an idle burst's start word mended. Run 50 is the layout
on main, judged by the sign-off checks of the layout in groups. Run 51 is
make signoff with --record on a clean clone of the release candidate
df92a14, which ended SIGNOFF PASS with every own check passed, wrote
runs/signoff.csv and built the same final DEF as run 50. Run 52 is the
release bars on run 51's build at the release commit fc0eea3. The excerpts
ending in _2_2 belong to runs 51 and 52.

2. Other records
================

The timing survey at the 1.1 GHz grade is recorded in
``timing_survey_2_0.rst``: the sign-off's slack check and the survey's own
sessions on 6902e57's run-31 build, release 1.4's final layout unchanged,
with the grade's constraints (worst clk_core setup -57.2 ps at SS, TNS
-8,255 ps, 444 endpoints failing, hold +15.5 ps at FF), repeated from
committed files by make timing-survey with the same figures. It is named
survey, which the Run column does not hold, so it has no row above.

The function checks (bench and mutants) and the early constraint checks are
recorded in ``function_checks.rst``, those of release 2.0 at the grade in
its section 6, with the swap bench's run on a bad copy in
swap_bench_bad_input_2_0.txt. Excerpts of the sign-off reports, the
clock regions and the worst paths are in ``excerpts/`` (the files ending in
_1_1 belong to run 16, those ending in _1_2 to run 18, with the change's new
paths in eco_paths_1_2.txt and the digest compare that failed on a changed
setting in start_digest_drift.txt, those ending in _1_3 to run 25, and the
spare checks on bad inputs in spare_checks_bad_inputs.txt, those ending in
_1_4 to runs 26 to 30, those ending in _run31_1_4 to run 31, and those
beginning with ``survey_`` to the survey, and those beginning with
``placement_run`` to runs 32 to 34, and cts_run35_2_0.txt to runs 35 to 37),
and the drop maps
of runs 11, 12 and 16, the change's cells of run 18, the spares of run 25
and the used spares of run 30 in ``images/``.
