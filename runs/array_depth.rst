array_depth
===========

The two-element ring test (``tests/array/run.sh``) at fabric depths of 125 down to 120 beats per link and
direction, three seeds each, on the RTL of commit 6b9db4d, run at commit 831e816 with
``tests/array/run.sh threshold``. Each element runs LOAD, SEND and three sweeps of two problems through
fabric queues of the given depth, with random gaps on the links, and every result beat is compared with the
model's. The test stops a run as a deadlock when no beat has moved for 5,000 cycles.

.. list-table::
   :header-rows: 1

   * - Depth (beats)
     - Seeds 1, 2, 3
     - Where it stops
   * - 125, 124, 123
     - PASS, PASS, PASS
     - completes in 19,164, 19,637 and 19,017 cycles; the queues peak at the depth, 123 beats at depth 123
   * - 122
     - DEADLOCK in all three
     - element a waits for RUN with 253 of its 256 beats sent
   * - 121
     - DEADLOCK in all three
     - element a waits for RUN with 252 beats sent
   * - 120
     - DEADLOCK in all three
     - element a waits in SEND with 251 beats sent

The smallest depth that completes is 123 beats, the figure derived in the integration notes, so the
contract's 125 beats leave two beats of margin. The default run of the same script then passed 5 of 5: the
three seeds at depth 125, a deadlock at depth 100, and a failure on one flipped bit of an expected beat
(``FAIL element b problem 2 sweep 3: 1 of 256 beats differ``).
