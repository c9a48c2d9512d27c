Run 39: the partitions' CPRI and scan inputs repaired from their clk pins
========================================================================

``make -j3 signoff SIGNOFF_FLAGS=--record`` from an empty build on a clean clone of
commit ce0ab79, with the flat check of commit 2c2b46a copied into the clone before its
flat part would run. Besides run 38's state, the top's flow timed each partition's
CPRI inputs and its group's scan inputs from the partition's ``clk`` pin, 0.15 ns
early, so that the clock tree and global route stages would repair their hold as the
shift constraints count it, and the antenna stage took up to three rounds.

The partition was signed off again, with run 38's figures::

    SIGNOFF PASS fhg_link: 30 passed; not applicable: rebuilt, levels, faults, record

(setup +0.152 ns, hold +0.023 ns, 20.8 mW, IR drop 0.139%). The rows that ``--record``
wrote stayed in the run's clone and were not committed, since the top did not pass.

The top's clock tree stage read hold 0.89 ns worse than in run 37 before its repair
(-1.381 against -0.488 ns), and its repair inserted 1,212 hold buffers (19,791 um2,
against 626 buffers and 10,598 um2 in run 37), most of them on the CPRI inputs in and beside the 25 um CPRI strip::

    stage: cts before repair slow setup worst -0.226 tns -1.855, hold worst -1.381 tns -183.619
    [INFO RSZ-0032] Inserted 1212 hold buffers.

Global routing then stopped with 10 overflows (one on Metal2, nine on Metal4)::

    [ERROR GRT-0116] Global routing finished with congestion.

The change was taken out again (commit 349041e), and the run was stopped. The delay
that these inputs need belongs inside the partition, behind its CPRI and scan inputs,
where the west half has room, so that its view holds them close to its ``clk`` pin as
release 1.1's did (0.005 ns). That needs the partition's flow to repair their hold from
its ``clk`` port, and a whole run of both levels; neither was made. The top's shift
hold stands in the pending list with run 37's figure.

Not run: the top's routing, sign-off and every own check of this run.
