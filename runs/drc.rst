DRC runs
========

The kit has no sign-off DRC deck, so sign-off's drc runs the flow's KLayout
deck on windows of the GDS and fails on each rule that stock blocks keep. The
markers of the rules that stock blocks also break are counted and not judged,
as the note on each run says. The die of 177.120 x 112.320 um has 216 windows,
and by sign-off's documented rule a run checks a fifth of them, 44 windows. A
run without ``--seed`` checks the same windows every time, and ``--seed N``
checks others. The rest of the die is checked only by the router's own DRC,
which left 0 markers on both layouts.

Beside the whole runs, further runs of ``signoff run signoff/isq.toml --only
drc --seed N`` (``signoff/isq_eco.toml`` for the ECO) were made on the
layouts of release 1.0, each with its own ``--out``. Every one passed.

Frozen layout
-------------

All runs on the layout of commit d05058a, whose DEF the clean-checkout run at
8b7250c rebuilt byte for byte. Release 1.0.1 leaves this layout unchanged.

=============================== ======= ================== ==================
run                             verdict markers outside    markers in the
                                        the stock rules    stock rules
=============================== ======= ================== ==================
release run at d05058a          PASS    0                  37,126
seed 1                          PASS    0                  38,241
seed 2                          PASS    0                  36,544
seed 3                          PASS    0                  38,455
seed 4                          PASS    0                  37,545
seed 5                          PASS    0                  36,118
seed 6                          PASS    0                  37,875
seed 7                          PASS    0                  36,781
seed 8                          PASS    0                  36,832
seed 9                          PASS    0                  36,880
seed 10                         PASS    0                  35,782
seed 11                         PASS    0                  36,988
seed 12                         PASS    0                  36,100
seed 13                         PASS    0                  36,109
seed 14                         PASS    0                  36,830
seed 15                         PASS    0                  37,568
seed 16                         PASS    0                  37,225
seed 17                         PASS    0                  37,769
seed 18                         PASS    0                  36,780
seed 19                         PASS    0                  37,346
seed 20                         PASS    0                  37,132
seed 24                         PASS    0                  36,064
seed 30                         PASS    0                  36,000
seed 32                         PASS    0                  38,670
seed 37                         PASS    0                  37,020
seed 52                         PASS    0                  36,865
seed 65                         PASS    0                  38,226
seed 68                         PASS    0                  36,113
seed 70                         PASS    0                  34,637
seed 80                         PASS    0                  35,311
seed 81                         PASS    0                  38,258
=============================== ======= ================== ==================

ECO of release 1.0
------------------

All runs on the ECO's layout of release 1.0, as the clean-checkout run at
8b7250c built it. Release 1.0.1 changes this layout (``kit_update.rst``), so
these runs do not apply to it.

=============================== ======= ================== ==================
run                             verdict markers outside    markers in the
                                        the stock rules    stock rules
=============================== ======= ================== ==================
whole run at 8b7250c            PASS    0                  37,130
seed 2                          PASS    0                  36,557
seed 3                          PASS    0                  38,450
seed 7                          PASS    0                  36,783
seed 10                         PASS    0                  35,814
seed 14                         PASS    0                  36,830
seed 24                         PASS    0                  36,093
seed 38                         PASS    0                  38,179
seed 43                         PASS    0                  36,978
seed 45                         PASS    0                  36,226
seed 58                         PASS    0                  36,031
seed 71                         PASS    0                  36,880
seed 72                         PASS    0                  35,476
seed 81                         PASS    0                  38,300
=============================== ======= ================== ==================

ECO of release 1.0.1
--------------------

The ECO that changes only the banned instances was checked by its two whole
runs, which check the same 44 windows, and by four runs with other seeds on
the layout that the release run judged (the same DEF, built at b5e0cfa).

=============================== ======= ================== ==================
run                             verdict markers outside    markers in the
                                        the stock rules    stock rules
=============================== ======= ================== ==================
record run at b5e0cfa           PASS    0                  37,140
release run at 1054b04          PASS    0                  37,140
seed 2                          PASS    0                  36,558
seed 3                          PASS    0                  38,445
seed 7                          PASS    0                  36,788
seed 10                         PASS    0                  35,783
=============================== ======= ================== ==================

Leakage recovery of release 1.1
-------------------------------

The recovered layout differs from the ECO of release 1.0.1 only in the Vt
marker layers of the swapped cells. It was checked by its record run, which
checks the same 44 windows as the ECO's whole runs, and by runs of
``signoff run signoff/isq_leakage.toml --only drc --seed N`` with the ECO's
four other seeds on the layout that the record run judged (the same DEF as
the release run's). Each count of markers in the stock rules equals the
ECO's in the same windows.

=============================== ======= ================== ==================
run                             verdict markers outside    markers in the
                                        the stock rules    stock rules
=============================== ======= ================== ==================
record run at 5428708           PASS    0                  37,140
seed 2                          PASS    0                  36,558
seed 3                          PASS    0                  38,445
seed 7                          PASS    0                  36,788
seed 10                         PASS    0                  35,783
=============================== ======= ================== ==================
