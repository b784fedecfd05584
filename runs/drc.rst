DRC windows
===========

The kit has no sign-off DRC deck, so sign-off runs the flow's KLayout deck on
windows of the GDS. The die of 177.120 x 112.320 um is split into 216 windows
of 9.84 x 9.36 um (18 columns, 12 rows), and each run checks 44 of them, a
fifth. The release run drew 44 windows as an ordinary run does, and
``--seed N`` draws others; each seed was run as ``signoff run
signoff/isq.toml --only drc --seed N -j 8`` with its own ``--out``. Each window
is checked with the cells and wires that cross its edge.

``scripts/drc_windows.py`` reads the windows of each run back from its clipped
GDS files (``drc/window*.gds``), placing each by the median of its shapes'
centres, and writes the map below. Column 0 is at the west edge and row 0 at
the south edge.

============ ========= =============== ======== ==================================
run          letter    windows drawn   seconds  markers outside the stock rules
============ ========= =============== ======== ==================================
release      A         44              1,544    0
seed 1       B         44              504      0
seed 2       C         44              484      0
seed 3       D         44              671      0
seed 4       E         44              647      0
seed 5       F         44              691      0
seed 6       G         44              761      0
seed 7       H         44              648      0
seed 8       I         44              758      0
seed 9       J         44              810      0
seed 10      K         44              786      0
seed 11      L         44              797      0
seed 12      M         44              1,007    0
seed 13      N         44              912      0
seed 14      O         44              859      0
seed 15      P         44              796      0
seed 16      Q         44              1,059    0
seed 17      R         44              953      0
seed 18      S         44              760      0
seed 19      T         44              947      0
============ ========= =============== ======== ==================================

The map gives, for each window, the first run that checked it (a dot for none
yet)::

          0  1  2  3  4  5  6  7  8  9 10 11 12 13 14 15 16 17
    11    H  H  F  C  A  A  N  G  I  C  C  B  K  .  F  B  A  A
    10    R  O  C  A  D  D  E  B  B  D  B  A  A  A  H  A  F  R
     9    E  A  H  L  B  C  B  I  C  B  C  A  A  E  E  B  J  .
     8    A  A  A  C  B  D  A  B  F  A  B  B  C  E  A  A  A  B
     7    D  E  N  F  B  D  A  A  C  A  C  J  D  B  A  C  B  C
     6    P  A  B  D  E  A  E  A  C  E  A  E  S  A  B  H  K  A
     5    D  K  I  D  D  C  D  C  D  K  F  E  B  A  F  .  F  C
     4    A  A  I  B  B  E  G  B  H  H  D  C  A  D  B  C  B  B
     3    A  C  D  H  B  A  B  F  B  C  A  A  A  H  B  C  A  M
     2    .  F  .  K  .  .  O  .  .  G  P  I  .  L  D  .  .  D
     1    .  F  C  .  O  .  A  .  .  .  I  .  .  .  G  A  .  .
     0    .  E  C  B  L  G  A  B  D  A  O  E  C  H  B  H  E  K

After these 20 runs, 192 windows of 216 are checked and found clean.
The release run and the seeds ran on the layout of commit d05058a, whose DEF
the clean-checkout run at 8b7250c rebuilt byte for byte. The 24 windows left,
most of them in rows 1 and 2 over the payload SRAM row, are not yet checked,
and neither are the ECO's windows beyond the 44 of its own run.

Every run passed with no marker in a rule that stock blocks keep. The markers
of the 14 to 16 rules that stock blocks also break (the fin, gate and active
grid rules of the cells' own layout) are not judged.
