==================================================
Run record: synthesis with the merge at a span of 8
==================================================

1. Purpose
==========

The merge was rebuilt at a ``MERGE_SPAN`` of 8 so that pairs closing in
adjacent windows are joined (design review, R2-5). This run counts the top's
cells again by unit and gives the content from which the outline is derived
(block specification, section 16.1). The partition is unchanged.

The flat counts come from the flow's own synthesis (``make
pixel_periphery-synth``, Yosys with ``read_slang``, ``abc -D 12500`` against
the slow-corner Liberty, partitions and SRAMs as black boxes). The counts by
unit come from a second run of the same script with the hierarchy kept, which
reads about 1,000 cells higher than the flat run because nothing is shared
across module edges.

2. Top level by unit
====================

The top's cells by unit are given in the following table, for the RTL of this
run (commit 3487caa) and for the merge it replaced, both at a span of 8 and
both through the present flow. The span-4 column is the frozen design of runs
pp-r4 and pp-r5.

==================================  ===========  ===========  ===========
Unit                                Span 4       Span 8,      Span 8,
                                                 old merge    this run
==================================  ===========  ===========  ===========
merge, 7 boundaries                 11,060       22,995       18,459
merge, delay line and exit          8,497        14,711       11,665
hit queues (8)                      6,656        6,656        6,656
top registers and counters          4,211        4,211        4,211
arbiter                             2,896        2,896        2,896
formatter                           597          597          597
output buffer control               536          536          536
AXI slave                           259          259          259
time base                           117          117          117
register bridge                     41           41           41
flat total (flow synthesis)         34,400       52,343       44,510
flip-flops (flat)                   8,069        10,661       10,097
standard-cell area (um2)            370,433      --           449,895
==================================  ===========  ===========  ===========

The flat totals count the eight partition instances and the output buffer
SRAM as cells. The units other than the merge did not change, and their
figures are those of this run.

3. Where the merge's cells go
=============================

The delay line holds 16 lanes for 9 stages (input register, 8 stages of
span) and an exit register, 5,520 flip-flops in all. The time, ToT, tag,
joined and absorbed fields are kept per lane. The pixel and the window are
kept once per group and stage, because both lanes of a group carry hits of
the same record, and the row comparison is made once per stage and not once
per lane pair. An absorbed hit hands its ToT and the low three bits of its
time to its partner as the partner reaches the last stage, which replaced the
wide partner multiplexer at the exit of the old merge.

Each of the 7 boundaries holds 4 probers, each against up to 16 candidates
(2 lanes x 8 ages). A candidate's test is a row equality (7 bits), a
two-bin time window against limits computed once per prober, and for ages 5
to 7 the window rule. With the first-candidate picks of the four probers in
turn, a boundary takes about 2,640 cells, 60 of them flip-flops.

4. Result
=========

* The top synthesizes to 44,510 cells and 10,097 flip-flops, against the
  locked limit of 96,000 cells.
* The block comes to about 44,501 + 8 x 2,571 = 65,100 standard cells (the
  partition's 2,571 from its flow synthesis in run cg-r8), against the
  specification's estimate of about 37,000.
* The top's standard cells take 449,895 um\ :sup:`2`, which sets the outline at
  4,070.08 x 1,517.76 um for 46.00% (block specification, section 16.1).
* 18 core scan chains are needed at a limit of 600 flip-flops a chain
  (10,022 core flip-flops, 557 a chain).
