Draft text for release 1.1
==========================

The two sections below are drafts for the interface manual and the integration manual.
Release 1.0's text stays in each manual under its own release.

Interface manual, section Receive side (release 1.1)
-----------------------------------------------------

Only words with ``cpri_rx_valid`` = 1 count. A clean K28.5 is byte 0 = 0xBC in a word
with ``k[0]`` = 1 and ``cpri_rx_err`` = 0. The deframer is in one of three states.

=========  ==========================================  ==========  =============================================
state      entered                                     publishes   left
=========  ==========================================  ==========  =============================================
search     at core reset, at BIST exit and at a loss   nothing     at a clean K28.5, to confirm
confirm    at a clean K28.5 in search                  nothing     8192 words after that K28.5, to sync if that
                                                                   word is a clean K28.5 and to search if not
sync       at the confirming K28.5                     every       at a loss of sync, as listed below
                                                       basic
                                                       frame
=========  ==========================================  ==========  =============================================

A clean K28.5 at any other word in confirm restarts the confirm from that word. The
confirming K28.5 is word 0 of basic frame 0. In sync the deframer expects a K28.5 every
8192 words and counts the words between.

- An expected K28.5 that is missing or flagged by ``cpri_rx_err`` is ridden through. The
  word count goes on and the basic frames are published as usual. The third such
  K28.5 in a row loses sync, and a clean expected K28.5 clears the count.
- When no basic frame completes within 72 core cycles (two basic-frame times), sync is
  lost at once.
- A clean K28.5 at any other word loses sync at once. The count of the old position
  goes on, and a confirm of the new position starts at that word. A clean K28.5 at the
  old expected position returns the link to sync there, and basic frame 0 that it starts
  is published. Otherwise the new position is taken 8192 words after the misplaced
  K28.5, as in confirm. A further clean K28.5 before then restarts the confirm of the
  new position, and the old position is tried only at its next expected K28.5.

Each loss of sync gives one ``sts_sync_loss`` pulse, and ``ul_sync`` falls in the cycle
after it. Leaving confirm for search is not a loss. ``ul_sync`` rises in the cycle in
which the first complete basic frame after sync is published in ``ul_wr_frame``. While
``ul_sync`` is 1, ``ul_wr_frame`` advances by exactly one (mod 256) for each basic
frame. A loss in the two words that follow the last word of a basic frame withdraws
that frame, so it is never published.

The round-trip delay is measured only on an expected K28.5 received in sync. The K28.5
that confirms a position and the one that returns the link to its old position are not
measured. The HFN and BFN are taken from basic frames 1 to 3 in sync.

The frames that each event costs a link, in whole basic frames of 36 core cycles:

================================================  ==========================================
event                                             frames not published
================================================  ==========================================
first acquisition                                 from the words' start to one hyperframe
                                                  after the first clean K28.5 (256 after it)
one or two bad expected K28.5 in a row            none
third bad expected K28.5 in a row                 the last frame before it, and the next 512
false K28.5 at basic frame X in sync              X to 255 (from X - 1 when it is word 0 or
                                                  1 of X), and sync returns at frame 0
word slip, early or late K28.5                    256 or 257, from that K28.5 to the same
                                                  position one hyperframe later
no basic frame in 72 cycles                       the rest of the hyperframe, and the next 256
================================================  ==========================================

Integration manual, section Known limitations, Link synchronization (release 1.1)
----------------------------------------------------------------------------------

The deframer of release 1.1 confirms each new position one hyperframe later and rides
through two bad expected K28.5 in a row, so a single line error on a K28.5 no longer
costs the link any samples. The cost moves to acquisition and to real losses. The
first frame is published about 67 us after the first K28.5, which is up to 133 us after
the words start, and a link that loses sync is out of the sum for at least one
hyperframe more than in release 1.0.

A clean K28.5 where none is expected still drops sync at once, because it can be a PCS
slip as well as a bit error that turns a D28.5 data byte into K28.5. In a simulation of
the patched RTL, a false K28.5 at word 5 of basic frame 100 cost the rest of that
hyperframe (156 frames, 40.6 us), and the link published again from basic frame 0 of
the next hyperframe at its old position. A second false K28.5 in that time does not
change this.

A slip itself is not seen before the next K28.5. The frames between a slip and that
K28.5 are published misframed, and the alignment controller sums them like any
others. A slip that makes the K28.5 late leaves the expected K28.5 missing, which is
ridden through, so the misframed frames run up to the late K28.5.

A false K28.5 during confirm restarts the confirm there, and the true K28.5 then
restarts it again, so each such K28.5 delays acquisition by one hyperframe. A flagged
K28.5 at the confirm point sends the link back to search.

Three bad expected K28.5 in a row lose sync, which costs the frame before the third and
the next two hyperframes. The stall time-out is that of release 1.0, and the link
returns one hyperframe later than in release 1.0, after a confirm.
