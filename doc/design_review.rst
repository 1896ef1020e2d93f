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

Findings on the spare cell plan
===============================

The plan for release 1.1 (specification section on spare cells) was read
against the landed design: the makefiles, the sign-off configurations and
the own check scripts. Each finding below failed on the plan as first
written and is fixed in the specification.

==  ===========================================================  ========  ==============================================================  =====================================
#   Failing case                                                 Severity  Fix                                                             Covered by
==  ===========================================================  ========  ==============================================================  =====================================
20  The scan shift check takes every SDF and DFF cell for a      serious   A dont_touch flop named as a spare whose clock is a spare       ``make scan-shift`` at every level,
    flop and fails on one on no chain, so spare flops fail it              tie-low net is counted apart and listed. Every other flop on    ``scan-shift-top-eco``, the ECO
    at every level.                                                        no chain still fails, and the chain counts do not change.       bank's in ``eco-checks``;
                                                                                                                                           ``scan-shift-bad``,
                                                                                                                                           ``scan-shift-spare-bad``
21  ``make signoff`` builds the ECO bank from the base variant   serious   The bank's spares go on right after it is built, in the final   ``make spare-report`` on
    right after the bank is built, keyed on the bank alone, so             variant ``spare``. The ECO bank starts from it, and its key     ``tcf_bank_eco``; sign-off of
    the ECO revision ships without spares.                                 holds the spare stage's.                                        ``tcf_bank_eco`` ([frozen] start)
22  The top's key holds the partitions' views and GDS, so        serious   The top is built and keyed on the partitions' release 1.0       a resumed ``make signoff`` after the
    spares in a partition re-place and re-route the top and                views and layouts, which keep their paths; the layouts with     spare stages keeps every top stage;
    throw away the routed release 1.0 top.                                 spares go under ``spare/`` and are merged into both tops.       ``make top-key-gds``
23  A detailed route of a routed level moves neighbours and      serious   Only the tie nets are routed, in a scratch copy where every     [frozen] layers M3 and up in each
    clock trunks, which breaks the top's 3.0 ps of hold or the             other net is special wiring; [frozen] keeps M3 and up.          base configuration; setup and hold
    warp's hand repaired wire.                                                                                                             against run r29
24  The ECO top's frozen table starts at the release 1.0 top,    serious   The ECO top starts at the top with spares, so it again adds     sign-off of ``tcf_top_eco``
    and 16 islands of 19 cells exceed its 300 cells.                       and moves no cell.                                              ([frozen], 0 cells added or moved)
25  Two islands a logic column fall in the bank's loop bins,     serious   No spare in a loop bin, and every bin below 65% in both         ``make loop-density`` on the bank and
    and one island takes the ECO bank's 64.8% bin over 65%.                revisions. The ECO's cells turn bins next to the loop into      in ``eco-checks``
                                                                           loop bins, so the bank's islands also keep out of those unless
                                                                           the reach needs one there.
26  Kept out of channels and pin rows, the top's islands lie     minor     Islands stand where the level's cells stand, channels           ``make spare-report`` (largest
    about 90 um from the stream pin registers.                             included, and every cell lies within 40 um of one.              distance per level)
==  ===========================================================  ========  ==============================================================  =====================================

Findings on release 1.0
=======================

A reading of release 1.0 gave the findings below.

==  ===========================================================  ========  ==============================================================  =====================================
#   Failing case                                                 Severity  Fix                                                             Covered by
==  ===========================================================  ========  ==============================================================  =====================================
a   The ECO revision's top never had flat timing or scan shift.  serious   Both run on the ECO top with the ECO bank inside ``make         ``make flat-timing-eco``, ``make
                                                                           signoff``.                                                      scan-shift-top-eco``
b   The top's key follows the dates in the warp's GDS, so a      minor     GDS files are keyed on their content without the library's and  ``make top-key-gds``
    warp written again unchanged rebuilds the top.                         structures' dates.
c   Three top mutants survive (0 and 31 in the vote, 15 at the   minor     Bench assertions ``slot_order`` (live slots in range order      ``make bench``; ``make
    tag gate), argued unreachable in text alone.                           after every write) and ``vote_twice`` (the tag gate's enable    bench-assert-bad``; the three stay
                                                                           never high two cycles running). The three still survive and     listed (release notes)
                                                                           are listed with the assertion that checks the state each
                                                                           needs to be seen.
d   The size section quotes run r19's cell count, and the level  minor     The level table gives run r29's placed cells beside the first   specification sections 1 and 9.4
    table gives only the first estimates.                                  plan, and says why the warp is above and the bank below.
e   Sign-off reads 132.6 ps of skew in the warp and 127.7 ps at  minor     The ends of each tree are given and explained. The warp's and   specification section 11.1; fix left
    the top, a tenth of the period, without a reason.                      the top's late ends come from faults of tree steps 5 and 7,     to a later stepping
                                                                           which release 1.1 keeps because it moves no cell.
==  ===========================================================  ========  ==============================================================  =====================================


Findings on the late-drop flag plan
===================================

The plan for release 1.2 (specification section 15) was read against the
landed design: the register block RTL, the case generator and its traces,
the sign-off configurations, the spare stage and the run records. Each
finding below failed on the plan as first written and is fixed in the
specification.

==  ===========================================================  ========  ==============================================================  =====================================
#   Failing case                                                 Severity  Fix                                                             Covered by
==  ===========================================================  ========  ==============================================================  =====================================
27  Every case ends with register reads that include             serious   The patched model writes its cases to                           the benches of all seven
    ``TOP_STATUS``. The frames case expects 0x1 after 941 late             ``tests/cases/late_drop``, which only the release 1.2 designs   configurations in one ``make
    drops and the patched RTL reads 0x11, so shared traces fail            read.                                                           signoff`` (run r36)
    either the release 1.1 or the release 1.2 designs.
28  The release 1.1 ECO top takes its RTL from the ECO copy, so  serious   Release 1.2 has RTL copies of its own and the flow variants     sign-off of ``tcf_top_eco`` and
    the flag patch there fails its rtl check, and one final                ``metal`` and ``eco_metal``. The release 1.1 copies, final      ``tcf_top_eco_metal`` in run r36;
    variant for the top either merges the metal top into the               variant and configurations are unchanged, and the release 1.2   ``flat-timing-metal``,
    release 1.1 ECO top or leaves the own checks on the spare              configurations and own checks read the metal tops.              ``scan-shift-top-metal`` and their
    top.                                                                                                                                   ECO twins
29  With a clear by write, the host reads at frame end, a late   serious   A read of ``TOP_STATUS`` clears the flag at the edge that       ``frames`` (reads during and after
    drop is counted in the some 50 cycles before the clearing              loads ``cfg_rdata``, a set at that edge wins, and no write      drops, writes to ``TOP_STATUS``);
    write lands, and the write clears it.                                  clears it.                                                      ``make regs-bench``,
                                                                                                                                           ``regs-bench-bad``
30  The flag's clock and scan enable join nets with many flops,  serious   Taps on nets with few pins (a clock leaf of at most eight       the metal stage's log (pin-access
    which are rerouted whole among held wires drawn wider                  flops, a buffer's input net of the ``scan_en`` tree), held      trial, wire repair); ``make
    except near spares. Run r26 stopped on DRT-1231 at a scan              wires at their drawn size near every pin of a routed net, a     metal-table``; the ``[frozen]``
    enable pin of the top, and a rerouted leaf moves the                   pin-access trial of every pin before routing, and every         except list and the routing and drc
    arrival at every register on it, in the block with the +3.0            register on a rerouted net timed before and after. At one pin   checks of both metal tops (runs r35
    ps hold path.                                                          a routed patch then met two line ends at 19.7 nm (run r34),     and r36)
                                                                           and a scripted wire repair moves that access back to its
                                                                           release 1.1 place.
31  Each top design file holds twelve runs, the limit, no case   minor     The flag is checked inside the existing runs on the release     ``make metal-bench``,
    has a behind drop, and a set and a read's clear on one edge            1.2 cases, with behind drops in ``frames``. The register        ``metal-bench-base``, ``regs-bench``,
    cannot be placed from the ring.                                        block's own testbench proves the same-edge rule.                ``regs-bench-bad``
32  "Also when the counter is saturated" adds nothing as an      minor     Deleted. The flag sets when a counter counts, saturated or      specification 15.1; ``make
    event, and read as a level it would make the flag                      not.                                                            regs-bench`` (saturated counters)
    impossible to clear after saturation.
==  ===========================================================  ========  ==============================================================  =====================================
