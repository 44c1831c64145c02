=================================================
r30 Trials on the tile pins' hold margins
=================================================

1 Cause
=======

In the release 2.0 build (run r28) two classes of tile pins keep less than
the 10 ps hold margin over their budgets (Specification, section 10.6): the
replies 4.0 ps and the SM outputs 9.6 ps. The top repairs hold at every tile
pin against what its timing view asks, which is the tile's own need behind
the pin and not the budget, so the margin that a build leaves is whatever
its clocks and wires give. Five trials were made to hold the margins by
repair. Each is a whole ``make layout THREADS=4`` of both levels (6.4 min)
and the five flat timing sessions (1.4 min) in a separate build folder, from
commit ``2557f6f`` with the changes listed below. None of them was taken
into the release.

2 Trials
========

The changes of each trial are listed in the next table.

=====  ==========================================================================
Trial  Change
=====  ==========================================================================
T1     the tile's fast view asks at the reply pins for the budget and 10 ps, each
       pin's hold arcs moved by its hold slack and the margin; SM outputs' hold
       budget -10 to -15 ps
T2     T1 at every timed input; SM outputs' and events' hold budgets -50 ps; the
       spine registers that capture the issue outputs repaired with 10 ps more
       hold uncertainty
T3     tile constraints as released; the fast view's 10 ps at every timed input;
       the spine registers fed by the tiles (issue, events, busy) and the top's
       SM output ports repaired 12 ps further
T4     T3 with 20 ps at the reply pins
T5     T3 with the fast view's margin at the reply pins alone (20 ps)
=====  ==========================================================================

The least margin of each class at FF (hold) and SS (setup) in the
functional mode is listed in the next table for each trial, beside r28's,
in ps. "Tile" says whether the tile's layout is that of r28.

=================  ======  ======  ======  ======  ======  ======
Item               r28     T1      T2      T3      T4      T5
=================  ======  ======  ======  ======  ======  ======
Tile               r28     other   other   r28     r28     r28
Top hold buffers   1,556   1,669   1,345   1,363   1,514   1,574
Flat setup SS      +12.8   +18.7   +12.3   +12.8   +12.8   +12.8
Flat hold FF       +3.1    +1.2    +3.0    +3.1    +3.1    +3.1
Hold: SM inputs    12.4    4.6     12.1    15.1    15.0    12.5
Hold: replies      4.0     21.1    12.7    3.0     11.9    11.0
Hold: scan inputs  18.7    18.3    23.6    23.8    30.1    16.3
Hold: SM outputs   9.6     9.5     49.4    15.1    14.6    14.9
Hold: issue        23.5    3.1     9.6     24.3    23.9    24.8
Hold: events       17.3    4.0     44.8    17.2    16.8    17.5
Setup: SM inputs   36.6    35.2    36.5    14.9    3.3     32.6
Setup: valid       38.2    36.5    36.4    20.1    27.3    31.6
=================  ======  ======  ======  ======  ======  ======

"valid" is ``sm_req_valid``, whose setup budget is 485 ps; the SM outputs'
margin of T1 is against -15 ps (4.5 ps against -10 ps), and of T2 against
-50 ps.

3 Findings
==========

- Any change to the tile's constraints changes its layout from the tree
  stage on, though the tile's own SM outputs keep 62 ps of hold slack at FF
  against -10 ps: with -15 ps the tile took 852 hold buffers (855), and in
  T2, with -50 ps on two classes, 917, with the setup slack on the flow's
  extraction at 0.6 ps (6.4 ps in r28) and hold at 1.9 ps. A new tile also
  moves the top's choice of delay cells at the tile clock pins: in T1 tile 1
  came 12.8 ps before the spine's mean at FF (8.6 ps in r28), and its issue
  outputs kept 3.1 ps. T3 to T5 keep r28's tile, layout byte for byte, and
  the top then picks the same delay cells.
- The reply pins' margin does not follow the fast view's 10 ps (T3: 3.0 ps).
  The top's hold check at ``u_tile_3/reply0_data[118]`` read 37.4 ps of slack
  at FF with 10.3 ps of clock reconvergence credit, since the spine's reply
  registers share most of their clock path with the tile's; the budget
  counts the arrival from the tile's mean without that credit. With 20 ps
  the replies keep 11.0 to 11.9 ps.
- Repair at the spine registers and SM output ports that the tiles feed holds
  the output classes over 14.6 ps with the release tile (T3 to T5).
- Hold buffers at the SM inputs cost their setup margin one for one: with
  the fast view's margin there the SM inputs kept 14.9 and 3.3 ps of setup
  margin (T3, T4). Without it (T5) they kept 32.6 ps and ``sm_req_valid``
  31.6 ps, against 36.6 and 38.2 ps in r28. The cause of that loss in T5 is
  not traced; the SM output ports' repair puts buffers into the same port
  strips.

T5 holds every hold margin at 11.0 ps or more and leaves one setup margin
under 35 ps (``sm_req_valid``, 31.6 ps). No sign-off run was made of it. It
was not taken into release 2.0, whose signed-off top it would replace; it is
the starting point for the margins in a later release, with the setup loss
at the SM inputs to be traced first. The trials' flat tables and layouts
were not kept beyond this record.
