================================
r20 DRC windows of release 1.1
================================

1 DRC windows
=============

The sign-off DRC check runs the kit's deck on a sample of each die's windows
of 10 um, 42 of the tile's 208 and 415 of the top's 2,072. The layouts of
release 1.1 came from the clean ``make signoff`` of commit cc75d6c (run r21), whose whole
runs gave SIGNOFF PASS at both levels. Further draws ran the ``drc`` check
alone on those layouts with ``signoff run ... --only drc --seed N -j 3``, one
at a time and each into its own folder. The seeds start at 11, so that none
repeats a seed drawn on release 1.0. ``scripts/drc_windows.py`` counts the
distinct windows over the whole run and the draws of a level, as the next
table shows. Seed 0 is the whole run at eight threads. Wall time is that of
the whole command, with the clean sign-off running beside it.

=====  ====  =======  ===========  ==============  =============  ============
Level  Seed  Windows  New windows  Judged markers  Stock markers  Wall time
=====  ====  =======  ===========  ==============  =============  ============
tile   0     42       42           0               24,689         whole run
tile   11    42       32           0               25,883         9 min 38 s
tile   12    42       25           0               25,040         9 min 04 s
tile   13    42       19           0               26,356         9 min 35 s
tile   14    42       12           0               25,274         9 min 25 s
tile   15    42       9            0               26,625         9 min 36 s
tile   16    42       11           0               25,776         8 min 42 s
tile   17    42       3            0               25,350         9 min 33 s
tile   18    42       5            0               25,533         about 15 min
tile   19    42       5            0               25,909         about 15 min
tile   20    42       4            0               25,283         about 15 min
tile   21    42       5            0               26,331         about 15 min
tile   22    42       4            0               25,453         about 15 min
tile   23    42       5            0               24,754         about 15 min
tile   24    42       1            0               25,124         about 15 min
tile   25    42       1            0               25,018         about 15 min
top    0     415      415          0               322,338        whole run
=====  ====  =======  ===========  ==============  =============  ============

The sixteen tile runs reached 183 of the 208 windows (88.0 %) and the top's
whole run 415 of 2,072 (20.0 %). Seeds 18 to 25 ran four at a time at two
threads each, beside the top's release run. No run found a judged marker, and the check
passed in every run. The new windows of a tile draw fell from 32 to 1,
because the draw favours windows that hold more signal wires, so the sparse
windows come up rarely.

2 What was not checked
======================

The 25 tile windows that no run drew were not checked. After seed 17 the
55 then unchecked windows lay mostly along the south edge, in the north-east
corner and in a patch east of the centre; where the last 25 lie was not
mapped. On the top only the whole run's 415
windows were checked, and no seed was drawn. One draw of the top takes about
100 min at three threads (415 windows at the 42 s per window and thread of
the whole run), more than the time that was left after the tile's draws.
Release 1.0's draws were on other layouts and are not counted here. The
markers of the rules that stock blocks break too are not judged by the check
and were not read.
