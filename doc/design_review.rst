===========================
Design review of the plan
===========================

.. sectnum::

Result
======

The plan was reviewed before design work, from the block's requirements and
the plan alone. Each finding
below is a case that fails on the plan as first written, with its severity,
the fix now in the specification and the test or run that covers it. Bench
runs are named by their ``+test`` value. The second part lists the cases of a
later review of the specification's sequencing rules.

Findings on the first plan
==========================

The findings are listed in the following table.

==  ===========================================================  ========  ==============================================================  =====================================
#   Failing case                                                 Severity  Fix                                                             Covered by
==  ===========================================================  ========  ==============================================================  =====================================
1   With bank ``2*beam[0] + column[0]`` every vote of a column   serious   Bank ``2*beam[0] + (column[0] ^ beam[1])``, so each column's    ``workload`` (FIGURE frame_cycles,
    falls on two banks while every point loads all four                    votes fall 32 on each bank. Queues of 16 entries with the       goal 1,250,000); ``make frame``
    queues, and a frame takes 1.28 to 1.34 M cycles.                       hold threshold derived from the stall round trip
                                                                           (specification 5.2).
2   ``MAX_SHIFT`` of 15 leaves no slack: a +15 point at beam 0   serious   ``MAX_SHIFT`` at most 14 (a write of 15 stores 14), which       ``window`` (shifts of -14 and +14,
    of each source column holds the warp through every vote                leaves two columns of slack.                                    frame time measured); ``ring``
    and a frame takes 1.58 M cycles.                                                                                                       (15 reads back as 14)
3   Two pixels share an SRAM word. Back-to-back splats on rows   serious   Forwarding on group and word of the whole 64-bit word. The      ``sameword`` (zero motion, every
    4 and 6 of a column write and read one word at one edge,               SRAM model returns random data on a same-word read.             fourth row shares a word, and a
    and forwarding on the pixel misses it.                                                                                                 directed burst on rows 4 and 6)
4   A floor-based footprint (t, t+1) lets a point at c_cur+31    serious   Footprint t and t+1, hold on the higher column, and a point     ``window``; ``skips``
    splat c_cur's unvoted pixel through wrap, and a point that             is issued only when it has left all four queues.
    counts as issued when queued is overtaken by its vote.
5   Reset clears no SRAM, so slots from before a core reset,     serious   Every bank wipes all words at each frame boundary and after     ``reset_core`` (aliased pixel after
    from power-up or from two truncated frames confirm                     each core reset, with both readies low; the epoch is column     a mid-frame reset); ``reset_both``
    returns with no previous support.                                      bit 5.                                                          (random start); gate simulation
                                                                                                                                           from random and all-ones starts
6   The frame start waits for 17 source columns, so those        serious   An explicit frame boundary once both streams have ended:        ``frames`` (transform written
    points would use the old transform, and a transform                    drain, wipe, load a committed shadow, then reopen.              across a boundary, with and
    written word by word could load half-written.                                                                                          without commit)
7   A previous frame whose tail and last flag are lost hangs     serious   A beat with a lower column ends the previous frame as           ``frames`` (tail cut)
    the filter, since the current column waits for a source                malformed and waits for the next frame.
    column that never comes.
8   A core reset during a ring access can set the acknowledge    serious   A pending access survives a core reset and is answered          ``reset_xfer`` (core reset in each
    equal to the request, and the ring side reports OK with                ``RESET``. On leaving reset the core side sets its              cycle of a ring access);
    data that was never read.                                              acknowledge to the synchronized request.                        ``reset_ring``
9   A 330 um die with 110 um banks leaves 15 um gaps beside an   serious   Die about 320 x 170 um with the warp filling the centre         Floorplan check in CI
    80 um warp, against the 10 um channel rule.                            column. The outline is fixed at RTL freeze.                     (``make check-floorplan``)
10  An IR split of 2.0% top and 1.0% partition fails: at the     serious   Split 2.4% top and 0.6% in each partition, top grid sized       ``signoff`` ir at every level: runs
    macros' power density the top grid drops 2.2% to 4.6% with             from the workload power, bumps at 40 um or closer with          r19 (every level, the top with
    bumps 50 um apart.                                                     sources over the pad, wide M8 and M9 straps.                    its bump feed points); ``make targets``
11  SRAM inputs need 50 ps of hold at every corner, and hold     minor     Hold padding on the short branch ahead of the insert mux and    Bank placement and routing timing
    buffers on the write data would sit inside the loop.                   site area along the macro pin edges.                            at SS and FF: runs r11 to r13, r19
12  An ECO flop on a pipeline leaf never loads a BANK_CTRL       minor     ``cfg_*`` held by the top for the whole access, BANK_CTRL       ECO bench run (``make eco-bench``):
    write while idle, and an unloaded pin register for the                 loads from the pins, and the ECO flop joins the BANK_CTRL       ``eco_idle`` (the bit written while
    reserved bit is removed by synthesis.                                  group's clock gate.                                             the bank is idle, before traffic
                                                                                                                                           and between frames), ``eco_ring``
                                                                                                                                           (the bit read back)
13  The hit count sees up to 8 merges in a pass, and a 3-bit     minor     4-bit hit count, saturating.                                    ``sameword`` (both returns on one
    field wraps to 0.                                                                                                                      echo)
==  ===========================================================  ========  ==============================================================  =====================================

Cases on the sequencing rules
=============================

A second reading of the plan's sequencing rules gave the cases below. Each
held for the plan and is fixed in the specification.

==  ===========================================================  ========  ==============================================================  =====================================
#   Failing case                                                 Severity  Fix                                                             Covered by
==  ===========================================================  ========  ==============================================================  =====================================
14  The transform loads at the boundary before software has      serious   A committed shadow loads in any cycle from the start of the     ``frames``
    written the next frame's motion, so each frame is warped               wipe to the acceptance of the next frame's first previous
    with the motion of the frame before.                                   beat (specification 4.4).
15  ``cur_ready`` must come from a register, so a pixel that     serious   The presented pixel is checked at the pins while ``cur_ready``  every run with traffic (acceptance
    must wait (an early frame start, a column jump) is                     is low, and ``cur_ready`` rises for one cycle when it passes.   cycles compared exactly);
    accepted before it can be judged.                                      Two cycles a pixel fit the frame budget (section 7).            ``frames``; ``skips``
16  A current scan that skips columns deadlocks: the waiting     serious   Skipped pixels are cleared in scan order and the window moves   ``skips`` (first pixel in column
    pixel needs source columns that a held point blocks, and               with them (specification 5.5); the window bound looks at the    40); ``reset_core`` (mid-frame
    the window moves only with votes.                                      unissued points, not the last issued one.                       restart)
17  The last flag releases current pixels while the frame's      serious   The previous frame counts as ended for the window only when     ``skips`` (one return at column 0
    points are still in the warp, so they are voted before                 the warp, the fan-out register and the queues are empty.        with the last flag)
    their splats arrive.
18  A pixel skipped in two passes keeps its slots, and the       serious   Every skipped pixel is cleared before its column leaves the     ``skips`` (columns 5, 37 and 69 at
    one-bit epoch then confirms a return 64 columns away.                  window.                                                         beam 20)
19  Column 512 reflects to azimuth entry 512, which does not     serious   The reflected index 512 uses the constant 0.70711 for both      ``skips`` (strip across column 512)
    exist, so the four columns at odd multiples of 45 degrees              sine and cosine (specification 4.1), and each entry's angle
    are placed 512 columns away and dropped.                               is stated (specification 4.3).
==  ===========================================================  ========  ==============================================================  =====================================
