DRC windows
===========

The kit has no sign-off DRC deck, so sign-off runs the flow's KLayout deck on
windows of the GDS. The die of 177.120 x 112.320 um is split into 216 windows
of 9.84 x 9.36 um (18 columns, 12 rows), and each run checks 44 of them, a
fifth. A run without ``--seed`` draws the same 44 windows every time, and
``--seed N`` draws others. Each window is checked with the cells and wires
that cross its edge. Each seed was run as ``signoff run signoff/isq.toml
--only drc --seed N -j J`` (``signoff/isq_eco.toml`` for the ECO) with its own
``--out``: ``build/signoff/drc_seedN`` for the frozen layout and
``build/signoff/eco_drc_seedN`` for the ECO. J was 5 to 8, with other runs
beside them, so the seconds below are not comparable from run to run.

The two layouts have the same die, and a seed drew the same windows on both:
the whole runs of both levels, and every seed run on both, drew the same 44.

Reading the windows back
------------------------

``scripts/drc_windows.py`` reads the windows of each run back from its clipped
GDS files (``drc/window*.gds``). It counts the small shapes (under 0.5 um on
each side: vias and the shapes inside cells) of the clip and of the whole
layout by the window that holds their centre. A clip is the window of which it
holds at least 90% of the layout's count; its neighbours get only the strip of
cells and wires that cross its edge. A clip that matches no window, or two,
stops the script; none did.

The earlier version placed a clip by the median of its shapes' centres. Over
the SRAM row a window holds few shapes of its own (about 6,000 small shapes
against 60,000 in a row of logic), and for four clips of row 1 the cells that
cross the southern edge outweighed it: run C's window (3, 1), for example,
held 6,225 of the layout's 6,171 shapes there and 6,713 of the 62,778 of
(3, 0), and was counted as (3, 0). The map of the release run and seeds 1 to
19 therefore gave 192 windows where they had checked 196. The error only hid
checked windows, and no window was counted that had not been checked.

Choosing the seeds
------------------

Some windows over the SRAM row are seldom drawn. To choose seeds, runs of
seeds 21 to 81 on the frozen layout were stopped as soon as their windows were
clipped, before the deck ran, and their windows were read back; these stopped
runs checked nothing and count for nothing below. Seeds were then run in full
in the order of the unchecked windows that each added, as the earlier version
of the script read them. The last five runs of the frozen layout added one
or two windows each, and four windows, (7, 2), (12, 1), (12, 2) and (16, 2), were
checked by none of its 31 runs.

The frozen layout
-----------------

All runs on the layout of commit d05058a, whose DEF the clean-checkout run at
8b7250c rebuilt byte for byte, and whose GDS differed from that build's only
in its time stamps (compared by KLayout's layout diff).

====== ======================== ======= ======================== ========================
letter run                      seconds markers outside the      markers in the rules
                                        stock rules              that stock blocks break
====== ======================== ======= ======================== ========================
A      release run (no seed)      1,544 0                        37,126
B      seed 1                       504 0                        38,241
C      seed 2                       484 0                        36,544
D      seed 3                       671 0                        38,455
E      seed 4                       647 0                        37,545
F      seed 5                       691 0                        36,118
G      seed 6                       761 0                        37,875
H      seed 7                       648 0                        36,781
I      seed 8                       758 0                        36,832
J      seed 9                       810 0                        36,880
K      seed 10                      786 0                        35,782
L      seed 11                      797 0                        36,988
M      seed 12                    1,007 0                        36,100
N      seed 13                      912 0                        36,109
O      seed 14                      859 0                        36,830
P      seed 15                      796 0                        37,568
Q      seed 16                    1,059 0                        37,225
R      seed 17                      953 0                        37,769
S      seed 18                      760 0                        36,780
T      seed 19                      947 0                        37,346
U      seed 20                      829 0                        37,132
V      seed 24                      906 0                        36,064
W      seed 30                      957 0                        36,000
X      seed 32                      861 0                        38,670
Y      seed 37                      910 0                        37,020
Z      seed 52                      948 0                        36,865
a      seed 65                    1,014 0                        38,226
b      seed 68                      720 0                        36,113
c      seed 70                      735 0                        34,637
d      seed 80                      987 0                        35,311
e      seed 81                      738 0                        38,258
====== ======================== ======= ======================== ========================

The map gives, for each window, the first run that checked it (a dot for none)::

          0  1  2  3  4  5  6  7  8  9 10 11 12 13 14 15 16 17
    11    H  H  F  C  A  A  N  G  I  C  C  B  K  Y  F  B  A  A
    10    R  O  C  A  D  D  E  B  B  D  B  A  A  A  H  A  F  R
     9    E  A  H  L  B  C  B  I  C  B  C  A  A  E  E  B  J  V
     8    A  A  A  C  B  D  A  B  F  A  B  B  C  E  A  A  A  B
     7    D  E  N  F  B  D  A  A  C  A  C  J  D  B  A  C  B  C
     6    P  A  B  D  E  A  E  A  C  E  A  E  S  A  B  H  K  A
     5    D  K  I  D  D  C  D  C  D  K  F  E  B  A  F  Y  F  C
     4    A  A  I  B  B  E  G  B  H  H  D  C  A  D  B  C  B  B
     3    A  C  D  H  B  A  B  F  B  C  A  A  A  H  B  C  A  M
     2    W  F  d  K  e  b  O  .  c  G  P  I  .  L  D  Z  .  D
     1    U  F  C  C  O  b  A  P  e  L  I  V  .  T  G  A  X  a
     0    X  E  C  B  L  G  A  B  D  A  O  E  C  H  B  H  E  K

After 31 runs, 212 windows of 216 are checked by sign-off and found clean.

The ECO
-------

All runs on the ECO's layout as the clean-checkout run at 8b7250c built it
(the same DEF, and a GDS equal but for its time stamps).

====== ======================== ======= ======================== ========================
letter run                      seconds markers outside the      markers in the rules
                                        stock rules              that stock blocks break
====== ======================== ======= ======================== ========================
A      whole run (no seed)        1,250 0                        37,130
B      seed 2                       854 0                        36,557
C      seed 3                     1,098 0                        38,450
D      seed 7                     1,276 0                        36,783
E      seed 10                      931 0                        35,814
F      seed 14                      830 0                        36,830
G      seed 24                      882 0                        36,093
H      seed 38                    1,013 0                        38,179
I      seed 43                    1,104 0                        36,978
J      seed 45                    1,106 0                        36,226
K      seed 58                      922 0                        36,031
L      seed 71                    1,311 0                        36,880
M      seed 72                      893 0                        35,476
N      seed 81                      933 0                        38,300
====== ======================== ======= ======================== ========================

::

          0  1  2  3  4  5  6  7  8  9 10 11 12 13 14 15 16 17
    11    D  D  D  B  A  A  I  F  E  B  B  B  E  H  L  F  A  A
    10    G  F  B  A  C  C  F  C  D  C  B  A  A  A  D  A  F  .
     9    L  A  D  G  G  B  J  H  B  B  B  A  A  F  E  B  E  G
     8    A  A  A  B  G  C  A  F  D  A  B  C  B  E  A  A  A  G
     7    C  E  F  E  H  C  A  A  B  A  B  F  C  I  A  B  C  B
     6    L  A  C  C  E  A  D  A  B  E  A  F  H  A  B  D  E  A
     5    C  E  H  C  C  B  C  B  C  E  D  E  C  A  D  H  F  B
     4    A  A  L  C  B  D  H  C  D  D  C  B  A  C  B  B  I  K
     3    A  B  C  D  B  A  B  D  B  B  A  A  A  D  C  B  A  H
     2    K  .  .  E  N  .  F  .  .  .  .  N  .  M  C  .  .  C
     1    .  D  B  B  F  .  A  .  N  .  .  G  .  .  K  A  J  I
     0    M  E  B  G  J  E  A  D  C  A  F  I  B  D  B  D  M  E

After 14 runs, 198 windows of 216 are checked by sign-off and found clean.

Every run passed with no marker in a rule that stock blocks keep. The markers
of the 14 to 16 rules that stock blocks also break are not judged, as
sign-off's note on each run says.

The windows that sign-off's draws leave out
-------------------------------------------

``make drc-rest`` (``scripts/drc_rest.py``) takes the windows that none of a
layout's sign-off runs checked, clips the GDS to each with 2 um of context,
runs the flow's deck on the clip as it stands, and fails on any marker inside
the window of a rule other than the 16 that sign-off's passing runs list in
their ``drc/violations.txt`` (GATE.S.1, LIG.LISD.S.7, LIG.S.4-5, LIG.SDT.S.8,
M1.S.2, M4.S.3, M4.S.4, M4.S.5, M5.S.5, V0.S.1, V1.S.4, V2.M3.AUX.2,
V4.M5.AUX.2, V5.M6.AUX.2, V6.M7.AUX.2, V7.M8.AUX.2). Markers in the context
come from cells and wires cut at the clip's edge and are only counted.
``make drc-rest-cases`` shows it failing on eight bad inputs. Run at commit
fef9fdc on the runs above (``make drc-rest DRC_JOBS=12``, 9 minutes):

=========== ======================================= ======================================
window      frozen layout, markers inside           ECO, markers inside
=========== ======================================= ======================================
(0, 1)      checked by sign-off                     22 (M4.S.5 2, M5.S.5 20)
(1, 2)      checked by sign-off                     32 (M4.S.5 6, M5.S.5 26)
(2, 2)      checked by sign-off                     16 (M5.S.5 16)
(5, 1)      checked by sign-off                     18 (M4.S.5 6, M5.S.5 12)
(5, 2)      checked by sign-off                     22 (M4.S.5 2, M5.S.5 20)
(7, 1)      checked by sign-off                     6 (M4.S.5 2, M5.S.5 4)
(7, 2)      26 (M4.S.5 2, M5.S.5 24)                26 (M4.S.5 2, M5.S.5 24)
(8, 2)      checked by sign-off                     24 (M5.S.5 24)
(9, 1)      checked by sign-off                     12 (M4.S.5 4, M5.S.5 8)
(9, 2)      checked by sign-off                     20 (M5.S.5 20)
(10, 1)     checked by sign-off                     8 (M4.S.5 4, M5.S.5 4)
(10, 2)     checked by sign-off                     28 (M4.S.5 2, M5.S.5 26)
(12, 1)     2 (M4.S.5 2)                            2 (M4.S.5 2)
(12, 2)     18 (M5.S.5 18)                          18 (M5.S.5 18)
(13, 1)     checked by sign-off                     18 (M4.S.5 6, M5.S.5 12)
(15, 2)     checked by sign-off                     0
(16, 2)     18 (M5.S.5 18)                          18 (M5.S.5 18)
(17, 10)    checked by sign-off                     4 (M4.S.5 4)
=========== ======================================= ======================================

Both passed: every marker inside these windows lies in a rule that stock
blocks break. With sign-off's runs, every one of the 216 windows of each
layout is now checked.

What this does not cover:

- The payload and checkpoint SRAMs have no layout in the GDS. Sign-off takes
  them as their LEF pins; the flow's deck on the clip sees no SRAM pin, so
  spacing to the SRAMs' pins in these windows is checked only by the router's
  own DRC (0 markers) and not by a deck.
- The stock rules are those that sign-off's runs of these layouts set aside.
  A stock rule that no run met would count against the window, so the choice
  errs on the side of failing.
- The windows left out are judged by the project's script, not by sign-off;
  the clips are checked with 2 um of context where sign-off takes the cells
  and wires that cross the edge.
