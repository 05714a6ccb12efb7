First synthesis and the process count
=====================================

We synthesized the engine at full size with the project's flow
(``make synth-engine``: ORFS Yosys, hierarchy kept, ``ABC_AREA = 1``, clock
gates from register enables) at ``PROCESSES`` = 8, and again at 6 to see what
two processes cost. The counts come from ``synth_stat.txt`` of each run.

=============================  ===========  ===========
engine cells at synthesis      P = 8        P = 6
=============================  ===========  ===========
update unit                    22,204       19,454
frame store                    1,572        1,053
frame producer                 26,938       26,830
of which the butterfly         15,083       16,182
config block with divider      7,337        6,030
engine total                   58,735       54,045
chip area, macros included     13,654 um2   11,648 um2
=============================  ===========  ===========

Neither size is near the planned 26,000 cells. The process state (about 380
flip-flops per process with their write selects) and the butterfly's four
23 x 16 multipliers, built as carry-save trees of simple gates, take most of
it. Two processes cost about 4,700 cells, so six processes per engine come
nearest the plan and we set ``PROCESSES`` = 6. Both benches and the golden
cases were rerun at P = 6 and pass.

The top synthesizes to about 24,300 cells with the engines as black boxes,
against the 20,000 planned. The timebase's eight 48-bit update copies and the
eight skid buffers of six entries take most of that.

Not done here: a synthesis at P = 7, which would lie between the two.
