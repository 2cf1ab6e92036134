Run 01: trial synthesis and the window count
============================================

The first synthesis of the whole RTL (commit ``cead58d``) was run without
timing constraints, to count cells for the choice of ``NUM_WINDOWS``. Each
count includes the registers and the clock gates, and no scan.

=============== ======= ========= ======================
Windows         Cells   Registers Area, cells and macros
=============== ======= ========= ======================
3               37,375  6,184     1,034,483 um2
4               43,945  7,301     1,189,473 um2
5               50,877  8,440     1,348,411 um2
=============== ======= ========= ======================

A window costs about 6,600 cells: its DDC (about 5,150), its frame writer
(about 390) and its share of the scheduler and crossbar. The units came out
above the plan's estimates. The largest differences are the DDC (5,150
against 4,300), the scheduler with the twelve 32-bit status counters (3,250
against 400, which the plan counted elsewhere), and the power unit's queue
that covers the credit round trip (2,450 against 1,500).

Three windows come nearest the planned 32,000 cells, so the block is built
with ``NUM_WINDOWS = 3`` and seven SRAM macros. The standard-cell area at three
windows is about 0.59 mm2 before scan, against the plan's 0.56 mm2 with scan.

The tool's own summary lines are kept in ``tools/logs/trial_synthesis.txt``.
