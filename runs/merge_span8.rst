=====================================================================
Run record: merge span of 8, adjacent closing windows joined (bench)
=====================================================================

1. Cause
========

Case R2-5 of the design review's second round found that the same-window rule
never joined a pair whose halves close in adjacent windows. In the block
specification's example, row 40 has hits in group 2 column 1 and group 3
column 0, both starting at bin 83 with ToT 4 and 5. They close in bin 7 of
window 10 and bin 0 of window 11 and left the merge as two hits. Such pairs
arrive up to 7 cycles apart, which a span of 4 reaches only for some slot
orders. The span of 8 had been held back by the top's synthesis bar of 33,300
cells (run synth-r1), and commit 9f9faf8 raised the top's locked cell limit to
96,000 for this merge.

2. Change
=========

Commit 62bf5eb sets ``MERGE_SPAN`` to 8, and a hit now probes the other side's
hits of the previous seven cycles. Commits 5bafe9a and ee3a778 then rework the
merge's stages. The block specification, section 8, joins
pairs whose closing windows are equal or adjacent ((*w*\ :sub:`1` -
*w*\ :sub:`2`) mod 4 in {0, 1, 3}) and never those two or more windows apart.
The record to link latency on an idle block grows by 4 cycles, to 28. The
reference model derives the window tolerance from the 7-cycle arrival spread
of adjacent windows, and its self-test adds pairs 7 and 8 cycles apart with
either side first.

test=merge gained the following cases. The generator checks each planned pair
against the rule in the model, and the lanes, windows and arrival gaps that
the shapes are meant to give, before it writes the cases.

======================  =======================================================
Case                    Expected at the link
======================  =======================================================
row 40 example          one joined hit with the left half's time and ToT 5, and
                        the same for its mirror, at arrival gaps of 1 and 7
                        cycles
lanes and slots         one joined hit for every lane pair and slot pair, in one
                        window and in adjacent windows with either side first
                        (gaps of 0 to 7 cycles in both orders), at all seven
                        boundaries, with ToTs that differ from one boundary to
                        the next
two windows apart       two hits, at gaps of 5 to 11 cycles
earliest candidate      of two halves of one pixel from adjacent windows, the
                        earlier joined and the later single
handover                joined hits that take the later half's time, at every
                        alignment modulo 8, or its ToT of 255 against 254
======================  =======================================================

The bench had a fault of its own. Its final checks ran after the run was
marked finished, so an expected hit that never reached the link failed
nothing. A first draft of the cases overflowed the queues, and its merge run
reported only the 16 counter errors while 1,730 of 4,414 expected hits were
missing::

    2721 link words, 2684 hits, 18 frames, 16 errors

The run is now marked finished after those checks. test=latency also checks
the exact figure (7 + ``MERGE_SPAN`` + 13 cycles) besides the bound of 40.

3. Results
==========

The bench, mutants and coverage were run with ``signoff run`` on commit
c080923, which holds the RTL of ee3a778. The RTL's last commit, 31745b5, adds
a comment only, and the bench passes again on it. All nine bench runs pass::

    record to link word, group 0: 28 cycles
    5057 link words, 4988 hits, 34 frames, 0 errors
    BENCH PASS

The merge run takes 17,814 cycles against 7,142 before, and the nine runs
about 7 s of simulation against 4.8 s. The workload's figures compare as given
in the following table (``joined_pct`` is taken at the link, the other two are
the reference model's count of hits leaving the merge).

=============================  ===================  ===================
Figure                         Span 4 (pp-r5)       Span 8
=============================  ===================  ===================
``joined_pct``                 31.5                 33.5
hits leaving the merge         4,415                4,337
joined hits among them         1,276                1,354
=============================  ===================  ===================

The mutation check gives the figures in the following table (caught of the
draw of 30 over all modules, and of 20 in control logic).

================  ===========  ===========  =====================================
Level             All          Control      Survivors
================  ===========  ===========  =====================================
pixel_periphery   29 of 30     20 of 20     ``u_time_base.record_window`` never
                                            reset
column_group      28 of 30     20 of 20     ``low[7]`` stuck at 1 in ``rise``,
                                            ``record_c4[6]`` stuck at 1
================  ===========  ===========  =====================================

Two earlier top-level runs each left a merge mutant alive, and each now has a
test that catches it. On commit 62bf5eb, ``fetched[5]`` of group 3, lane 0,
stuck at 0 drops a ToT bit that the later half hands to the stored one. The small ToTs of the merge pairs never set it, and the ToT 255 on
254 pairs do. On ee3a778, a column bit stuck at 0 in ``hand_west`` of group 2
also offers an absorbed hit to the wrong neighbour. The matrix joined the same
pair at every boundary of one parity in the same cycles, so the wrong offer
was equal to the right one, and the shapes' ToTs now differ along the
boundaries. The three survivors left change nothing at the outputs, and each
was a survivor at its level before this change (pp-r5, cg-r6).
``record_window`` resets to the value that the first clock edge after the
release loads, and records are discarded until cycle 256. The stored low bits
0 to 6 of the history word are written but never read, and a spurious open in
bin 7 with its low bit clear only rewrites the start of a pulse that is not
open.

Coverage keeps the same four points uncovered as in pp-r5 and cg-r6. The top
reaches 99.71% of lines (689 of 691) and 98.99% of branches (195 of 197),
against 99.75% and 99.05% before, the merge's rewrite having fewer counted
lines. The partition reaches 99.31% and 98.36%, as before.

4. Checks seen to fail
======================

Before the RTL change, the new cases were run against the RTL at a span of 4.
Every run fails on the span named in the cases' configuration line,
test=latency on 24 cycles against 28, and test=merge with 2,403 errors. Built
alone, each new section fails there. The row 40 example gives two single hits
instead of one joined hit::

    ERROR [cycle 3656 epoch 0] unexpected hit 128c4a04: epoch 0 turn 7 single group 2 pixel 51 time 74 ToT 4
    ERROR [cycle 3658 epoch 0] unexpected hit 1a844a05: epoch 0 turn 7 single group 3 pixel 50 time 74 ToT 5
    ERROR [cycle 5508 epoch 0] hit never received: epoch 0 turn 7 joined group 2 pixel 51 time 74 ToT 5

Pairs two windows apart cannot fail at a span of 4. They were run against a
scratch copy of the earlier RTL at a span of 8 with the two-window exclusion
removed, where test=merge fails with 182 errors on joined hits of ToT 10 and
the eight other runs pass.

5. Not run or open
==================

Gate-level simulation, synthesis and the flow were not run on the span of 8,
so the top's cell count and timing at this span are not measured here. Section
18.1 of the block specification, the design review's row R2-5, the interface
description's configuration value (0x00000810 at a span of 8), the README's
latency of 24 cycles and ``runs/signoff.csv`` (``bench_joined_pct`` 31.5) still
state the span of 4. The sign-off record check will see ``joined_pct`` 6%
away from the recorded figure until the next recorded run.

A first partition mutation run read the cases while the generator was
rewriting them, and counted three runs that could not open their files as
catches. It was discarded and repeated.
