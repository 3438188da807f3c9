==============================================
Run record: first synthesis of both levels
==============================================

1. Purpose
==========

The first synthesis at full size sets ``TIMEWALK_DEPTH`` and checks the cell
estimate of the architecture plan, section 7. Both levels were synthesized flat
with Yosys against the slow-corner Liberty (``abc -D 12500``), the top with the
partition and the SRAMs as black boxes. The unit counts come from a second run
with the hierarchy kept, which reads about 300 cells higher than the flat run.

2. Partition
============

The partition's counts at two table depths are given in the following table.

=================  ========  ============  =======  ===========
TIMEWALK_DEPTH     Cells     Area (um2)    Flops    Clock gates
=================  ========  ============  =======  ===========
32                 2,807     31,797        820      32
16                 2,441     26,110        692      16
=================  ========  ============  =======  ===========

Each 16 entries of depth move the block by about 2,900 cells (eight groups).

3. Top level
============

The merge's delay line was first built with a span of 8 cycles, so that hits
closing one window apart could join. The top's counts by unit at both spans are
given in the following table.

==================================  ===============  ===============
Unit                                Cells, span 8    Cells, span 4
==================================  ===============  ===============
merge, 7 boundaries                 21,315           10,493
merge, delay line and exit          13,747           7,984
hit queues (8)                      6,240            6,240
top registers and counters          4,339            4,358
arbiter                             1,278            1,278
formatter                           504              504
output buffer control               379              379
AXI slave                           221              221
time base                           120              120
register bridge                     41               41
flat total                          47,704           30,771
==================================  ===============  ===============

4. Decisions
============

The top's size bar in sign-off is 1.5 times the locked 22,200 cells, that is
33,300 synthesized cells. A span of 8 exceeds it by 14,400 cells, so the merge
keeps a span of 4 with the same-window rule of the block specification,
section 8. Pairs that close in different windows are not joined, which stays an
open item of the design review.

With a span of 4 the block comes to about 30,771 + 8 x 2,441 = 50,300 cells at a
depth of 16, and to 53,200 at a depth of 32. The smallest accepted depth, 16, is
nearest the specification's estimate of 37,000 cells, and the package sets it.
The estimate is exceeded because the merge's comparators and delay line and the
queues are larger than planned (DR-12 estimated 9,000 cells for them, against
about 24,700 measured).

5. Figures
==========

Made at commit 64a406c (span 8, depth 32) and 0ed0277 (span 4, depth 16, with
the balanced arbiter). The flow's own synthesis of the partition at commit
d77d172 gives 2,571 cells (2,430 logic cells) and 692 flops.
