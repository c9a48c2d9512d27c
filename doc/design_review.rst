Lapwing-FHG design review
=========================

The plan was reviewed before design work by reading it against the requirements
and working concrete cases through it step by step. The cases covered area and pin
counts against the floorplan, timing budgets across the level boundary and the
corners, the clock and power plans, and the design's own hazards at full load, at its
limits, on errors and across mode changes. Only faults that could be shown with a
failing case are kept. The plan was corrected for each of them, and no requirement
was eased.

Architecture review
-------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - 
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With a toggle handshake between the AXI4-Lite and core clocks, a reset of one
       side alone leaves the two ends out of step. The core then repeats the last
       write into the freshly cleared register file, or answers an access before the
       register file has acted.
     - serious
     - One-cycle request and acknowledge pulses. The core end is cleared by either
       reset, the core reset reaches the slave through a synchronizer, an access
       outstanding at core reset gets SLVERR, and nothing is forwarded until the core
       has been out of reset for one full ``axil_aclk`` cycle.
     - ``test=resets``
   * - R2
     - A link that regains sync at frame 0 while R is 247 appears to hold frames 247
       to 255, which were written before the loss, and they are summed. Power-up
       contents are summed the same way.
     - serious
     - A link joins only from the first frame it completes after sync rises or after
       it is enabled. The set of links in the sum is captured at each decision and
       travels with the reads.
     - ``test=resync``
   * - R3
     - A link whose PCS stops presenting words while sync stays high stops its
       pointer, and the aligner waits for it for ever. No message goes out.
     - serious
     - A late link is left out and counted once the lateness limit is reached, and
       the deframer drops sync when no basic frame completes within two basic-frame
       times.
     - ``test=stall``
   * - R4
     - Setting the BIST bit in mid-traffic changes ``BIST_EN`` during SRAM accesses,
       which the datasheet forbids and no Liberty arc shows. March read data reaches
       the framers and the packetizer, and ``mbist_en`` toggles in shift while it is
       taken as constant.
     - serious
     - Sequenced entry and exit with the datapath stopped, all enables low for one
       cycle and an idle cycle on each side of the ``BIST_EN`` change. Restart from
       reset state on exit, and ``mbist_en`` gated with ``test_mode``.
     - ``test=bist_entry``, and ``test=mbist`` on the final netlist
   * - R5
     - Playout pages are reused with no age check. A lost message lets samples 8.3 us
       old play without a count, a late one plays 32 frames late, and a message
       written into the page being played collides with its read.
     - serious
     - A page table with a valid bit and SEQ_ID per page. Only messages 1 to 31 frames
       ahead into a free page are accepted, the others are counted as late, early or
       duplicate, and an invalid page plays zeros and counts an underflow.
     - ``test=playout``
   * - R6
     - A link 30.5 frames ahead of the latest has a pointer difference of exactly 30
       at the decision. It is neither left out nor reported, and its next writes
       reach samples of frame R before the burst reads them.
     - serious
     - A link 30 or more frames ahead of R is left out and counted early. The
       specification gives both the 32 frames held (8.33 us) and the 30 frames of
       skew absorbed (7.8 us).
     - ``test=skew_29_9`` and ``test=skew_30_5``
   * - R7
     - The SRAM straps covered only the pin-side supply band, but every
       ``VDDARRAY!`` stripe lies in the array band, so the array supply is left open.
     - serious
     - Metal5 straps across both bands of every SRAM, mirrored for MX, with
       ``VDDARRAY!`` joined to ``VDD`` at both levels.
     - ``signoff run --only macros,grid`` on the placed partition and top, and the
       floorplan check in CI
   * - R8
     - With 2 ns allowed between shift-tree insertion delays and 0.3 ns of sink
       spread, a top tree of 3.0 ns and a ``u_link0`` tree of 1.2 ns leave 5.9 ns
       between their nearest sinks.
     - serious
     - The rule is set on sink extremes at both corners, with 1.3 ns between tree
       means and 0.35 ns from a tree's mean to any sink, and matched delay ahead of
       the shorter trees' clock muxes.
     - the stagger offsets script on the routed clocks, slow and fast corners
   * - R9
     - With the top BIST engine at the south, 1.5 to 2.3 mm from the playout SRAMs,
       the 1.44 ns left after a 5.57 ns derated access cannot hold the wire, a 32-bit
       compare and setup.
     - serious
     - The engine sits beside the playout column, and every engine registers read
       data at the SRAM pins and compares one cycle later.
     - slow-corner setup in bist mode, at placement and at sign-off, at both levels
   * - R10
     - IQ words 14 and 29 each complete two samples of one antenna-carrier, but the
       write port takes one write per cycle, so one sample per frame is lost.
     - minor
     - A one-sample holding register writes the second sample a cycle later, and the
       write pointer is published after that write.
     - ``test=workload``
   * - R11
     - With ``AXC_PER_LINK`` at 2, half of the 32 reads select buffers that do not
       exist and half of every message is undefined.
     - minor
     - Reads, payload bytes, beats and the expected length all follow from
       ``AXC_PER_LINK``.
     - ``test=workload`` at the chosen value, and an elaboration at 2 and 3 with no
       out-of-range select

Review of the revised power plan
--------------------------------

The top's first whole sign-off run read 2.89% of static drop against its 1.0%
share. The power plan was redrawn for the vertical path and reviewed once more
against the budgets, by reading and arithmetic only.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - 
     - failing case
     - severity
     - fix
     - covered by
   * - R12
     - At 123 mW (102.5 mA a rail) and 160 um of TopMetal1 a rail, the even-load
       formula gives 0.60% at mid-height, but the partitions' current leaves the
       east region at its west side and the busiest top logic is at mid-height. A
       two-dimensional model puts the top at 1.14 to 1.29% against 1.0%.
     - serious
     - The vertical path is sized for 0.8% with 25 to 40% over the formula (about
       170 um a rail). The shares move to 1.2% for the top and 0.4% for a partition,
       whose own drop measured 0.122% (run 12), with the same 1.6% in all.
     - ``ir`` in the whole sign-off run of each level, and the own shift-IR check,
       at the new shares
   * - R13
     - Run 14's 2.89% is not explained by the model that sizes the new grid: the
       formula gives 1.61% at its 59 um a rail.
     - serious
     - Run 14's node voltages are taken apart by segment and a hand model is
       calibrated on them before the widths are frozen. Each tap feeds a bar of at
       least 50 um a rail.
     - specification, section Power: run 14 by segment (model within 1.5%), and the
       new grid's prediction; run 15 record
   * - R14
     - With most of a partition's current drawn in its west half, a 6 um TopMetal2
       strap every 80 um loses 3.0 to 3.4 mV at its far end, against 2.3 mV planned.
     - minor
     - TopMetal2 straps of 8 um every 60 um a rail.
     - the model with each partition's current spread over all its pins (1.2 and
       1.4 mV across the column); the top's IR map of the whole sign-off run

Further cases
-------------

These cases were found later by reading the corrected plan against the interface
manual and the requirements.

.. list-table::
   :header-rows: 1
   :widths: 4 26 7 28 20 15

   * - 
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - 1
     - A late limit counted from the transmit timing includes the whole round trip.
       Four links on long fibre (9 us round trip, no skew) are all counted late and
       never summed.
     - serious
     - Lateness is measured between the links, from the second most advanced
       link that holds R and is not early, with a default ``late_limit`` of 29.
     - ``test=round_trip`` (9 us common round trip)
     - fixed
   * - 2
     - After a pause or jump in the downlink SEQ_ID every later message lies outside
       the window, and zeros are sent until a core reset. Before playout starts
       there is no frame number to measure the window from.
     - serious
     - The frame number is taken from the first good message. After
       ``underflow_limit`` consecutive underflow frames playout stops, the page
       table is cleared and the number is acquired again.
     - ``test=playout``
     - fixed
   * - 3
     - A message still arriving when its frame starts playing leaves its page valid
       and unplayed, so the slot is blocked or played 32 frames late, and its writes
       overlap the read of the page.
     - serious
     - The window is checked at every beat and such a message is abandoned without
       setting valid and counted late. Every page is freed at the end of its frame
       time, played or not.
     - ``test=playout``
     - fixed
   * - 4
     - An asynchronous reset assertion can change a register's write enable and
       data inside its setup window at the boundary between the AXI4-Lite slave and
       the register file, and corrupt a live register.
     - serious
     - Both resets are synchronized in assertion and release to their own clock, and
       the handshake registers are cleared synchronously on timed paths.
     - ``test=resets``, and timing of the reset paths
     - fixed
   * - 5
     - Scan capture is not timed, and the staggered clocks race on paths between
       groups. A path from the top into ``u_link0`` that meets 7.2338 ns in function
       captures differently on slow and fast dies when the capture edges are 6 ns
       apart.
     - serious
     - A capture mode (``test_mode`` 1, ``scan_en`` 0) is timed at both corners, and
       only one stagger group is clocked in each capture.
     - capture-mode timing at both corners, in the flow and in the flat check
     - fixed: in the flat check of run 20 every capture group passes at both
       corners (least hold +0.006 ns for the top group and +0.052 ns for a
       partition group, fast); run 17's miss of 0.002 ns inside the partitions was
       read without the partitions' port-net wire
   * - 6
     - BIST entry waits for the packetizer to finish its frame, so BIST never starts
       while the MAC holds ``m_axis_ul_tready`` low.
     - serious
     - BIST starts once the SRAM accesses have stopped, without waiting for the
       stream. The packetizer sends its held frames on its own and is not restarted
       on exit while it holds one.
     - ``test=bist_entry`` with ``m_axis_ul_tready`` held low
     - fixed
   * - 7
     - With lateness measured from the most advanced link, a link 30 or more frames
       ahead of the other three forces every decision before they hold R. It is
       itself early at that moment, so the sum is empty in every frame.
     - serious
     - The pace is set by the second most advanced link that holds R and is not
       early, so a single far link is left out and the others are summed.
     - ``test=skew_30_5`` (one link 30.5 frames ahead of the latest)
     - fixed

Review of release 1.2's electromigration plan
---------------------------------------------

The plan for release 1.2 was read against the process specification's current
limits, the routed top of release 1.1 and the keep list of a metal-only ECO.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - 
     - failing case
     - severity
     - fix
     - covered by
   * - R20
     - A 125 C rule that varies only the activation energy misses the current
       exponent. With an exponent of 1, which can hold beside a via stack, the
       limit at 125 C is 0.25 of the 105 C figure, so the partition's Metal1 rails
       (0.25 at 105 C) and the top's ``VDD`` rail (0.23) stand at 1.0 and 0.92, and
       a repair sized to 0.50 leaves the failing rail at 2.0 of that bound.
     - serious
     - The rule states both terms (an exponent of 2 and 0.9 eV, a factor of 0.50),
       every result is also printed at the bound of 0.25, the parts over 1 there
       are listed, and the repaired rail is brought to the level of the top's other
       rails (0.25 at 105 C).
     - ``make check-em`` failing on release 1.1's top at 125 C (run 29) and passing
       on release 1.2's databases; the integration manual's tables at all three
       ratios
   * - R21
     - A clock leaf with eight scan-flop sinks (2.94 fF each) and 20 fF of wire
       switches 43.5 fF, but the extracted capacitance alone gives 20 fF. The
       driver's single Via1 cut and narrow Metal1 pin are tighter than the Metal2
       wire, and RMS current, about five times the average at the routed clock
       slew, goes unjudged because the kit gives only DC figures.
     - serious
     - The charge is wire and pin capacitance, every segment and via of a net is
       judged with the driver's pin and first via, one direction's average against
       the 125 C limit, RMS against the 105 C figure as a stated stand-in, and the
       peak is printed and not judged.
     - ``make check-em-signal``, seen to fail with ``EM_SIGNAL_TOGGLE_SCALE=3``;
       its results and the nets over the RMS stand-in in the integration manual
   * - R22
     - New grid shapes move signal wires, while netlist and placement are kept. A
       rerouted net of release 1.1 met 200.5 against an antenna limit of 200, and
       flat timing keeps +0.026 ns of setup and +0.006 ns of hold, so a net moved
       at the wrong place could break either with no cell allowed to mend it.
     - serious
     - The nets that a shape would move are listed with their slack and antenna
       ratio before it is drawn, and a site is used only where each keeps 50 ps of
       setup and hold and a ratio under 180. An antenna is mended by a layer jump,
       and if a cell is still needed the keep changes to logic and placement.
     - the ECO's sites sessions (ECO notes, Release 1.2, supply grid of the CPRI strip), flat timing and the
       antenna check on release 1.2's top
   * - R23
     - The first suspected cause does not fit the grid: a ``VSS`` TopMetal2 strap
       joins the strip's strap to the north straps within 30 um of the rail, and
       the ``VDD`` rail at the same place reads 0.23. The keep list named layers
       below Metal1, which compare nothing on a database that holds no wires there,
       and the currents are taken at typical power and 1.20 V.
     - minor
     - The ``VSS`` stack and its TopVia2 are compared with the ``VDD`` ones first,
       the keep uses the names of the release 1.1 configuration with the layers
       that the ECO leaves alone, and the factor of 1.25 is stated to cover the
       fast corner's 1.32 V.
     - the cause in the integration manual and the ECO's notes; ``frozen`` of
       ``signoff/fhg_top_em.toml``

Review of the release 2.0 plan
------------------------------

The plan for release 2.0 was read against the requirements, the locked limits, the
sign-off command's checks and release 1.2's figures, in ordinary operation, at mode
changes and against the budgets, and then read a second time independently. The
second reading found R25 and R28 again with more detail and R30 to R32 on its own.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - 
     - failing case
     - severity
     - fix
     - covered by
   * - R24
     - Release 2.0 drops release 1.0.1's six top diodes and relies on antenna repair
       at routing, but at the top that repair reads the partition's abstract, which
       carries no gate area. A long top wire into a partition input is then found
       only by the stricter deck on the merged GDS, with no stage left to mend it.
     - serious
     - The abstract carries each pin's gate and diffusion area from the cells
       behind it, and the stricter deck still runs on both GDS.
     - run 33 (check_antennas reads 492 partition inputs, 0 before; sign-off's
       antenna check without its note); ``make check-antenna`` at both levels in
       run 43
   * - R25
     - In 35 of the 36 listed clock nets the worst element is the driver's 0.16 um
       Metal1 pin, which is cell metal, so a double-width wire adds charge through
       that pin and mends nothing. A larger driver makes the ratio worse with its
       faster edge.
     - serious
     - A largest load per clock cell from its pin's limit at the routed slew, the
       tree built within it, the partition's root buffer at its ``clk`` pin, and
       the wire rule only where a wire or via is worst (none was).
     - run 32 (partition: 0 nets over the RMS stand-in after routing, 13 before);
       ``make check-em-signal`` in run 43
   * - R26
     - One ``sg13g2_tielo`` a cluster ties 23 inputs against the fan-out limit of 8,
       and the flow's tie repair would split it, so the spare check would read a
       connected or moved spare. The structure check would find every spare output
       constant.
     - serious
     - Ties of at most eight inputs named ``spare_`` and kept out of tie and buffer
       repair. No ``[[allow]]`` entry: the outputs are open, so the structure check
       finds nothing, and an entry that matches nothing fails.
     - run 31 (the trial's structure and ``listed`` results); ``make
       check-spares``, seen to fail on a moved, a connected and a missing spare
   * - R27
     - ``equiv`` and ``rtl`` compare register by register, so clusters added after
       the synthesized netlist leave flops with no match, and an unclocked flop can
       show as an unconstrained endpoint in CI's constraint check.
     - serious
     - The clusters are written into the synthesized netlist that both checks read.
       The spare flop stays unclocked and off the chains, since ``rtl``, ``equiv``,
       ``constrained`` and ``clocks`` accept it, and CI's check lists it.
     - run 31 (trial: ``equiv`` 1062 registers, ``rtl`` 1061 of 1061); the scan
       check's list of flops off the chains in run 43
   * - R28
     - The top routes at 54.80% against the 55% that its check allows, so about
       17,800 um2 remain, and a 300 um reach needs about 50 clusters (8,500 um2)
       beside the clock drivers and the repair margin.
     - serious
     - The counts and reach are set from a placed trial: 30 clusters (6,696 um2)
       with a reach of 450 um at the top, stated in the specification with the
       reason, and the utilization bound kept.
     - run 31; ``make check-utilization`` and ``make check-spares`` in run 43
   * - R29
     - The configurations of releases 1.0.1 to 1.2 would stay with no rule to build
       their start databases. Commit b1fb090 holds the shift IR check without wire
       capacitance. Release 1.1's ECO wrote the scan check's chain lengths.
     - minor
     - The ECO configurations leave ``signoff/``, release 1.2 is named at commit
       5ecd329, and the chain lengths come from scan insertion.
     - ``make release-1.2``; the scan check in run 43
   * - R30
     - The stitcher takes every ``sg13g2_sdf*`` instance, so each spare flop would
       join a chain with a tied clock and never shift, and CI's constraint check
       reports every tied clock pin.
     - serious
     - The stitcher, the tie and buffer repair and CI's constraint check leave out
       instances named ``spare_`` and list them. Spare flops are fixed but not
       don't-touch, since the tree builder stops on a don't-touch register.
     - ``make ci`` with the spares in the partition (run 31); the scan check's
       list of flops outside the chains
   * - R31
     - Release 1.0's top was routed with antenna repair at a 20% ratio margin, and
       the stricter deck still found five nets at 200.0 to 217.0, two at playout
       SRAM pins whose gates lie inside the macro.
     - serious
     - The diode step of release 1.0.1 is a stage of both levels after routing:
       deck, trace to the gates through SRAM pins, a diode beside each, only those
       nets routed again, deck again.
     - run 33 (six diodes on release 1.0's top; the deck seen to fail on a planted
       plate); ``make check-antenna`` in run 43
   * - R32
     - Once ``make`` builds release 2.0 alone, release 1.2's configurations name
       databases that no rule makes, and nothing holds the pins to release 1.2's
       places, since the CI floorplan check reads only each pin's edge.
     - serious
     - ``make release-1.2`` builds that commit in a worktree of its own, and both
       configurations keep ports, pins, pin order and outline against release
       1.2's floorplans.
     - ``frozen`` at both levels in run 43
   * - R33
     - The bench already has the twelve runs that sign-off allows. The top's
       ``link_clock`` nets each see about 800 um of partition port net behind the
       ``clk`` pin. A wider routed repair at the top moved 635 nets and stopped
       global routing in run 13.
     - minor
     - The case of every link losing sync goes inside the sync run, the partition's
       root buffer stands at its ``clk`` pin, and the routed repair keeps zero
       margin at both levels (a 10% margin in the partition was dropped in run 37).
     - the sync run's case ``withdrawn``; run 32; run 43
   * - R34
     - Synthesis maps the read data register's enable with the read decode, so no
       net of the netlist is sure to carry bit 17 of the read value, and an OR at
       the D pin without the request term loads the register outside an access.
     - serious
     - The bit joins at the D pin as D OR (request AND address 0x006 AND bit); the
       table names only nets of release 2.0's final netlist or new ones, and the
       script fails on a missing one.
     - run 44 (the script and the netlist script fail on a planted ``_00061x_``);
       ``equiv`` and ``rtl`` in run 46
   * - R35
     - A fresh synthesis of the patched RTL holds the used spare flop still tied
       and the new register under its RTL name, so ``equiv`` pairs a clocked
       register with a constant one.
     - serious
     - ``equiv`` reads release 2.0's synthesized netlist with the ECO's table
       applied, and ``rtl`` proves the final netlist against the patched RTL.
     - ``equiv`` and ``rtl`` in run 46
   * - R36
     - ``reg_rdata[17]`` captures BFN bit 1 of each link, one of the paths under the
       top's 0.15 ns guard, and spare stages with their detour add 0.2 to 0.4 ns.
     - serious
     - The routed slack was read first: +0.980 ns flat and with the views at the
       slow corner, so the bit joins at that D pin.
     - run 44 (+0.263 ns there after the ECO); flat timing and sign-off setup in
       func and bist in run 46
   * - R37
     - The bench reads registers only through AXI4-Lite, long after a write, and
       under steady clipping the bit is set again whichever side won, so a
       set-priority mutant survives.
     - serious
     - The registers run clips one sample in four frames and steps read probes and
       writes over the set cycle and the cycle before (reads 0 and 1), failing
       unless both were hit.
     - the registers run on the RTL and in ``gatesim``, and the ``[[fault]]``
       that gives the set priority, in run 46
   * - R38
     - Without ``netlist`` and ``clock_tree`` in the keep, nothing shows that the
       script moved no other tie, scan or clock pin.
     - serious
     - Both are kept, with ``except`` naming the 16 used spares,
       ``reg_rdata[17]`` and ``u_regs.counter_value[281]``.
     - ``frozen`` in run 46; seen to fail in run 44 on a trial that moves a second
       clock sink
   * - R39
     - The tables' generator skipped every spare flop; ``check-em-signal`` passes a
       listed net only at or under its figure; the leaf rule admitted SRAM clock
       branches; flat timing excused every unannotated spare output; the views
       claim rested on 20 paths.
     - minor
     - A clocked spare flop is counted on its chain; the list is written again from
       the release run; the flop takes a register-tree leaf; only unused spares'
       open outputs are excused; ``make check-views`` compares every crossing
       endpoint.
     - run 44 (flat timing fails on a used net without wires); run 45; run 47
       (the flat check's port coupling, and the check failing on a partition
       extraction without coupling); run 48
