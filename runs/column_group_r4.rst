=======================================================================
Run record: column_group, clock-gate spacing and post-route repair (r4)
=======================================================================

1. Run
======

The partition was rebuilt from the floorplan on four threads with the stage
margins of cg-r3 (synthesis 2.45, placement 1.86, CTS 0.49 and global route
0.15 ns), the clock-gate subtrees routed at default spacing, and the new
repair stage between routing and fill. Its placement kept every pin of cg-r3,
so the LEF abstract is unchanged and the top's views of cg-r3 stay valid for
its floorplan. The whole sign-off run was made on a saved copy
(``-D build=build/runs/cg_r4``).

2. Causes and fixes
===================

2.1 Clock-gate shorts
---------------------

In cg-r3 the router ended with four markers, all on gated clock nets of the
time-walk rows::

    Short  net:u_table.g_row\[2\].u_gate.gated_clk net:vccd1  (444.52, 46.00) - (444.66, 46.48) met1

The tree gives the nets below each clock gate a rule of double spacing. The
gate's ``GCLK`` pin sits on li1 beside the rail, and with 0.28 um of spacing
the only met1 access left crosses the rail. The route stage now takes the rule
off every net below a clock gate (32 nets here) and keeps it on the trunk. The
router then ended with no marker, and the routing and LVS shorts are gone.

2.2 Slew on routed wires
------------------------

Repair at global route meets the 0.5 ns slew limit on the global-route
estimate, but 135 pins were over it on the extracted wires of the route stage,
led by row enables of the clock gates (``a21oi`` and ``nor2`` drivers at up to
0.75 ns) and by the clock trunk into the leaf buffers (0.55 ns). Two changes
were tried.

A 20% slew margin at global route (run cg-r4a) inserted chains of ``buf_1``
wire buffers, eleven in a row on one state path, and took setup at global
route from +0.614 to -0.156 ns. It was withdrawn.

The repair stage works on extracted wires instead. In each round the
driver of every pin over the limit takes the next drive strength of its
function, a data driver already at its largest size gets a ``buf_6`` beside
it, ``repair_design`` and hold repair follow, the changed nets are routed again
and the database is extracted once more. ``repair_design`` alone (the stage's
first version) left 52 of the 135, since it judges slew on its own estimates
and leaves clock nets alone. The misses fell from 135 to 32, 6 and 3 over
three rounds. A third round of the first version had stopped in
``repair_design`` with RSZ-0074, and the stage now goes on past such a stop.

2.3 Min-area patches
--------------------

The first sign-off run of this database failed drc on 186 met3 areas::

    fail rule/m3.6: 186 of 'm3.6 : min. m3 area : 0.240um²' at (470.68, 449.14) ...

The repair stage extracted parasitics in the session that went on to write
its database, and ``extract_parasitics`` drops the router's min-area patches
from the database in memory. Extraction now runs in a session of its own on the written
database (``flow/lib/extract.tcl``).

3. Results
==========

The run compares with cg-r3 as follows. Slack is in the func mode.

=============================  ===========  ===========
Figure                         cg-r3        cg-r4
=============================  ===========  ===========
setup slack at placement, ss   +0.994 ns    +1.789 ns
setup slack at global route    +0.558 ns    +0.614 ns
setup slack, routed, ss        +0.449 ns    +0.890 ns
hold slack, worst corner       +0.063 ns    +0.118 ns
router markers                 4            0
sign-off shorts                1            0
LVS                            1 short      pass
slew pins over 0.5 ns, ss      122          3
standard-cell area             42,618 um2   43,071 um2
power, workload                13.41 mW     13.43 mW
=============================  ===========  ===========

The three slew pins left are one net at 0.536 ns (``_2882_/Y`` into
``_2884_/A2`` and ``_2889_/B1``), which the third round's routing pushed over
the limit. Each round's routing moves a few nets near the limit over it, so
the next step is to size against a limit some 10% below the SDC's. Sign-off
passed 27 checks and left electrical open (``signoff_column_group_r4.txt`` in
``excerpts/``).

4. The project's own checks on this run
=======================================

- Stage margins: synthesis and placement pass (2.29 and 1.70 ns needed, 2.45
  and 1.86 listed); CTS and global route fail, needing 0.87 and 0.45 ns
  against 0.49 and 0.15 listed. The worst endpoint is
  ``u_state.start_c4[1]_reg/D``, 1.834 ns after the tree and 0.968 ns routed.
- RC correlation: FAIL, worst 6.00% at ss and 5.59% at ff over 353 paths
  (mean 1.83% and 1.19%). The estimate is low on every one of the worst
  paths, which are short port paths (``hit0_window[0]``, ``hit1_valid``,
  ``cfg_rdata``) whose arrival is mostly clock latency, so the clock wires'
  estimate is the likely source.

The RC correlation compares the route stage's database, which the repair
stage does not change.

5. Trial after the run
======================

A trial (cg-r5, not landed) made the rounds size against 0.45 ns, 10% under
the SDC's limit, and read the SDC again for the final report. Its first try
stopped in the antenna loop on congested guides (DRT-0352), which the route
stage avoids by writing the guides again unmarked; with that added, the
misses at 0.45 ns fell from 327 to 88, 19 and 13 over three rounds and two
pins stayed over 0.5 ns, but the router ended with 28 shorts against none in
cg-r4. The change was withdrawn, and cg-r4 stands as landed.

