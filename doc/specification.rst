==========================
Pearlite-SPE Specification
==========================

Pearlite-SPE is the stencil processing element of a wafer-scale dataflow processor, built in ASAP7 for
900 MHz. The wafer repeats it several hundred thousand times, each element beside a fabric router that
abuts its west edge. An element holds a 2,048-point column of a 3D grid and runs Chebyshev-weighted Jacobi
sweeps of the seven-point stencil in IEEE binary32::

    u' = c0*u + c1*(((xm + xp) + (ym + yp)) + (zm + zp))

Eight identical lane tiles each update one point per cycle. Two ping-pong planes of SRAM hold the column and
swap every sweep. Four halo buffers take the neighbours' points from valid/ready links, and an output port
returns the updated points to the router as the neighbours' next halos. A register port on its own clock
configures the element and starts its commands.


Levels and names
================

.. list-table::
   :header-rows: 1
   :widths: 12 40 12 18

   * - Module
     - Contents
     - Estimated cells
     - Signal layers
   * - ``lane``
     - One lane tile, hardened once and placed eight times (``u_lane_0`` to ``u_lane_7``). The six adders,
       two multipliers and delay registers of one point per cycle, the stage clock gates and the local
       stall decode.
     - 26,000
     - M1 to M5
   * - ``spe``
     - The top. Twelve SRAMs, halo buffers, planes, feeder, sweep sequencer, result queue and output port,
       register block, clock and reset entry.
     - 16,000
     - M1 to M7

Lane i computes point i of each word. SLVT cells are at most 28% of the placed cells, and LVT cells are
unrestricted.

The cell counts of the table are estimates. The limits locked for sign-off, 52,000 cells
for the lane and 32,000 for the top, are a ceiling at twice each estimate, because synthesis settings alone
move a count by half. The measured counts:

.. list-table::
   :header-rows: 1
   :widths: 10 12 28 28

   * - Level
     - Estimate
     - First synthesis (run ``first_synthesis``)
     - Final layout
   * - ``lane``
     - 26,000
     - 20,418
     - 21,844 (``lane_reroute``, commit 61557ec)
   * - ``spe``
     - 16,000
     - 37,588 of its own, 37,608 with the tiles and SRAMs
     - 54,658 standard cells with the clock tree and repair buffers, taps, fill and decaps left out
       (``spe_spacing``)

The lane is under its estimate. The top is larger for three reasons. Its 10,431 flops matched the register
inventory of about 10,000, but each ASAP7 flop has only an inverted output, so a register that feeds
another register or a port directly takes an inverter (7,188 at the first synthesis). The halo buffers'
selects had not been counted in the estimate. The clock tree's delay buffers (2,474), the hold buffers
(4,030) and the setup and slew repair buffers (9,048) come on top of the synthesized netlist (cell budget on
the layout of the run ``spe_spacing``).


Clocks, modes and corners
=========================

.. list-table::
   :header-rows: 1
   :widths: 12 14 50

   * - Clock
     - Period
     - Use
   * - ``clk``
     - 1.111 ns
     - Core, 900 MHz. Everything except the register side of the register port.
   * - ``reg_clk``
     - 5.0 ns
     - Register port, 200 MHz, asynchronous to ``clk``.

The function is specified at these two periods only, because the register port's behaviour across a core
reset depends on their ratio (Pearlite-SPE Interface, section Resets at the ports).

The functional mode is ``func``, with ``scan_en`` at 0. In the scan shift mode ``shift`` both clocks run at
10 ns. Its constraints time ``scan_en`` against ``clk`` into every scan enable and clock-gate test enable of
the core domain, and against ``reg_clk``, at the same budget, into the scan enables of the ``reg_clk``
domain's flops and the test enables of its two clock gates. The setup check of each budget into the other
clock's domain is cut, because those paths cross between the clocks and the other clock's budget times
the same pins. Setup and hold are met at SS (0.63 V,
100 C) and hold also at FF (0.77 V, 0 C), with 5% OCV, a setup uncertainty of 33 ps and a hold uncertainty
of 8 ps.


Arithmetic
==========

A lane computes a point with eight binary32 operations in this order, each rounded on its own:

.. list-table::
   :header-rows: 1
   :widths: 10 30

   * - Result
     - Operation
   * - a1
     - xm + xp
   * - a2
     - ym + yp
   * - a3
     - zm + zp
   * - a4
     - a1 + a2
   * - a5
     - a4 + a3
   * - m1
     - c1 * a5
   * - m0
     - c0 * u
   * - u'
     - m0 + m1

Every add and multiply applies the following rules to its two operands, in this order, and the reference
model implements them with exact arithmetic:

1. An operand whose exponent field is 0 (a zero or a subnormal) is taken as a zero of its own sign.
2. If an operand is a NaN, or an add has infinite operands of opposite signs, or a multiply has a zero and an
   infinite operand, the result is the canonical quiet NaN 0x7FC00000.
3. Otherwise, if an operand is infinite, the result is an infinity. Its sign is that of the infinite operand
   for an add, and the exclusive OR of the operand signs for a multiply.
4. Otherwise, if the exact result is zero, the result is a zero. A sum is -0 only when both operands are -0.
   A product has the exclusive OR of the operand signs.
5. Otherwise the exact result is rounded to 24 significant bits, to nearest with ties to even, with no bound
   on the exponent. A rounded magnitude of at least 2\ :sup:`128` gives an infinity of the result's sign
   (overflow). A rounded magnitude below 2\ :sup:`-126` gives a zero of the result's sign, because tininess
   is detected after rounding and tiny results are flushed to zero. Any other rounded value is the result.

No result is subnormal, and every NaN result is 0x7FC00000 whatever the sign and payload of a NaN operand.


Data layout
===========

A column holds points z = 0 to 2047. Word w (0 to 255) holds points z = 8w to 8w + 7, and point i of a word
(z = 8w + i) occupies bits 32i + 31 to 32i. Plane words, link beats and output beats all use this layout.

A plane is a pair of ``fakeram_256x128`` macros addressed by w. The low macro holds points 0 to 3 (bits 127
to 0) and the high macro points 4 to 7. The instances are ``u_plane0_lo``, ``u_plane0_hi``,
``u_plane1_lo`` and ``u_plane1_hi``.

The halo buffer of link n (xm, xp, ym or yp) is instance ``u_halo_<n>`` with banks ``u_bank0`` and
``u_bank1``, each a ``fakeram7_64x256``. Beat j of the link, counted from core reset, is written to bank
j mod 2 at address floor(j / 2) mod 64.

In a sweep, point z = 8w + i takes its operands as follows:

.. list-table::
   :header-rows: 1
   :widths: 12 50

   * - Operand
     - Source
   * - u
     - Point z of the read plane.
   * - zm
     - Point z - 1 of the read plane, or ``BOUND_LO`` for z = 0.
   * - zp
     - Point z + 1 of the read plane, or ``BOUND_HI`` for z = 2047.
   * - xm, xp, ym, yp
     - Point i of beat w of the sweep on the link of that name.
   * - c0, c1
     - The coefficient table entry of the sweep's index.


Units and data flow
===================

.. list-table::
   :header-rows: 1
   :widths: 16 60

   * - Unit (module)
     - Function
   * - Halo buffer (``halo_buffer``, 4)
     - A 131-beat FIFO per link. A link register takes each accepted beat, a two-beat staging register holds
       beats that wait for their bank, and two single-port 64x256 banks hold 128 beats, even beats in bank
       0. A read and a write never use one bank in one cycle, and the read wins. In each cycle every bank
       that is not being read takes the oldest waiting beat for that bank once its slot has been read, so
       two beats can be written in one cycle. The link's ready is registered and counts the staged beats,
       so an accepted beat always has a place. A beat read at an advancing edge reaches the halo read
       register at the next advancing edge. If the pipeline stalls in between, a holding register keeps
       the bank's output and leaves the bank free for link writes.
   * - Plane (2)
     - A pair of single-port 256x128 SRAMs (``plane_ram``). Sweep k reads plane (k - 1) mod 2 and writes
       plane k mod 2.
   * - Feeder (``feeder``)
     - Registers plane words w and w + 1, carries point 7 of word w - 1 and point 0 of word w + 1 across
       words, substitutes the bounds at the column ends, slices the four halo words and drives
       8 x 7 x 32 = 1,792 operand bits and the coefficients into the tiles.
   * - Lane (``lane``, 8)
     - The eight operations of one point, three cycles each. m0 is computed beside the add tree and
       delayed to meet m1.
   * - Sweep sequencer (``sequencer``)
     - Commands, sweep and word counters, plane select, coefficient index, the read due on each link and
       the next state of the stall flags.
   * - Result queue (``result_queue``)
     - Four entries at the west edge. ``out_valid`` and ``out_data`` come straight from flops.
   * - Register block (``reg_block``)
     - The register port in the ``reg_clk`` domain and the register map in the ``clk`` domain. The
       request crosses into ``clk`` through a two-flop synchronizer with address and data held, and the
       acknowledge returns the same way. The core's serving state returns beside the acknowledge through
       two flops, and the register side takes an acknowledge and releases a request only while they show the
       core serving.
   * - Reset entry
     - The synchronizers ``u_core_reset_sync`` and ``u_reg_reset_sync`` (``synchronizer``).

The SRAMs, clock gates and synchronizers are used only through their wrappers (``plane_ram``,
``halo_ram``, ``clock_gate``, ``synchronizer``).


Memories
========

.. list-table::
   :header-rows: 1
   :widths: 18 8 26 16

   * - Macro
     - Count
     - Use
     - Size (um)
   * - ``fakeram_256x128``
     - 4
     - Two planes of two
     - 16.72 x 84.0
   * - ``fakeram7_64x256``
     - 8
     - Four halo buffers of two banks
     - 33.25 x 46.8

Both macros have all pins on the left edge on M4 and an obstruction over M1 to M4, and top signals cross
them on M5 to M7. Their timing views are typical only. Sign-off derates them by 10%, and the design budgets
the SS access at 1.35 times the typical 218 ps (about 295 ps), which is the ratio of a kit buffer's SS and TT
delays. Figures that rest on these views are estimates.

The project's simulation models of both macros replace the word on a write. The kit's model of
``fakeram7_64x256`` is an empty stub, and its model of ``fakeram_256x128`` ORs the write data into the stored
word. Because read data is defined only after an edge with ``ce_in`` high and ``we_in`` low, a stalled read
keeps ``ce_in`` asserted.

Each wrapper clocks its macro through a clock gate enabled by the macro's ``ce_in``, so the macro sees an
edge only in a cycle with an access, and its read data stays on its pins until the next one. The kit's
views charge the clock pin's energy at every edge, whether or not ``ce_in`` is high. Over the whole
workload run of release 1.0, with its LOAD, SEND, four sweeps and idle cycles, the macros were accessed in
27% to 40% of the cycles, while within a sweep each is accessed in at least 256 of 277. Each gate drives a
leaf buffer beside the macro's clock pin, whose 25 fF the gate does not drive alone within the clock slew
limit, and sign-off times the path from ``ce_in`` into the gate's enable.


Commands
========

The host writes a command to ``COMMAND`` while the element is idle. The command is busy from the edge that
accepts it until the edge given below.

.. list-table::
   :header-rows: 1
   :widths: 6 10 52 20

   * - Code
     - Command
     - Function
     - Busy until
   * - 1
     - LOAD
     - Sets the sweep number k to 1 and the coefficient index to 0 at the edge after the one that accepts
       it, takes the next 256 beats of the xm link and writes them into words 0 to 255 of plane 0. It sends
       nothing.
     - the last plane write
   * - 2
     - SEND
     - Reads words 0 to 255 of plane (k - 1) mod 2 and pushes them into the result queue in word order, as
       the neighbours' first halos. It takes no halo beat. Right after LOAD it sends plane 0.
     - the last push
   * - 3
     - RUN
     - Performs the number of sweeps held in ``SWEEPS`` at the edge that accepts it. Sweep k reads plane
       (k - 1) mod 2 and one beat of every link per word, writes plane k mod 2 and pushes its 256 results
       in word order. With ``SWEEPS`` = 0 it ends at once.
     - the last plane write and push of the last sweep
   * - 4
     - DISCARD
     - Takes the next 256 beats of every link and drops them.
     - the last halo read

LOAD and DISCARD read one beat of each link that they take at each advancing edge, from the second edge
after the one that accepts them until they have read 256.

The sweep number k has 16 bits. Only core reset and LOAD set it to 1. It advances by one at the last plane
write of each sweep, continues across RUN commands and wraps from 65535 to 0. RUN 1 followed by RUN 2
therefore computes what RUN 3 computes.

The first sweep after core reset or LOAD uses coefficient index 0. Every later sweep uses the previous
sweep's index plus one, or 0 where that sum is at least ``COEF_LEN``, with the value of ``COEF_LEN`` held in
the cycle before the sweep's start edge. While ``COEF_LEN`` is unchanged after LOAD, sweep k uses index
(k - 1) mod ``COEF_LEN`` until k wraps.

A sweep starts at the advancing edge at which the read plane samples the address of word 0. At that edge the
sweep latches ``BOUND_LO``, ``BOUND_HI`` and the c0 and c1 entries of its index, which it uses throughout.
A sweep's first plane read follows the previous sweep's last plane write, and a read and a write never meet
on one plane.


Pipeline and the read-to-write bound
====================================

A point's plane read to its write into the other plane takes at most 24 cycles. The count is in cycles in
which the pipeline advances, from the last edge at which the read plane samples the point's address to the
edge that writes it. With halos on time and no backpressure this is the point's latency in clock cycles.
Edges in the table are advancing edges, counted from edge 0 at which the plane samples the address of word w.

.. list-table::
   :header-rows: 1
   :widths: 10 60

   * - Edge
     - Step
   * - 0
     - The read plane samples the address of word w.
   * - 1
     - The plane read register takes word w. The plane samples word w + 1 for the zp look-ahead, and the
       reads of beat w are issued on all four links.
   * - 2
     - The second read register takes word w and the read register word w + 1. The halo read registers
       take beat w.
   * - 3
     - The feeder output register takes the operands of the eight points of word w, with c0 and c1.
   * - 4
     - The tile input register takes them.
   * - 5 to 19
     - Lane pipeline, 15 edges: three add levels, the multiply by c1 and the final add, three edges each.
       The result is on the lane's ``result`` port after edge 19.
   * - 20
     - The top write register takes the eight results.
   * - 21
     - Word w is written into the other plane and pushed into the result queue.

The planned depth is 21 cycles, and three are spare for placement. An RTL assertion measures it in every
bench run, and it read 21 in all ten runs of the top and all seven of the lane in the own checks of the run
``spe_spacing``. A stalled plane read repeats the read
with its address held. A point captured by a tile input register at advancing edge s is on ``result`` after
advancing edge s + 15 and is held there until the next advancing edge. The coefficients are constant while
any point of a sweep is in a lane, because a sweep drains before the next one reads. The lane therefore
needs no delay line for them.


Stall
=====

The pipeline of the top and of the eight lanes advances as one. It advances at an edge only when all five
stall flags are set: the halo flags of xm, xp, ym and yp and the room flag of the result queue. A stage
register takes its input only at an advancing edge at which a point enters it, and otherwise holds (Stage
enables). The top computes ``flag_next``, the flags' next state, from registered state only. The top and
each lane register a copy of it at each edge and decode ``advance`` locally as the AND of that
copy. Each lane drives the enables of its stage clock gates from its decode. The only paths from the top's
control into the tiles thus carry ``flag_next``, and they have a full cycle.

A flag registered at edge e governs the advance at edge e + 1. The halo flag of link n is set when no read
of that link is due at edge e + 1, or when the next beat to read from it is in its bank after edge e. A read
is due only at an edge at which the command in progress reads that link (all four in RUN and DISCARD, xm in
LOAD). No halo flag is needed while a sweep drains or the element is idle. Beats become available in link
order, and a beat written before an earlier one counts only when all earlier beats are written. The room
flag follows the rule in Result queue depth below. During core reset ``flag_next`` is 0, and the copies
clear at the first edge in reset.

Stage enables
-------------

The sequencer's valid pipeline marks each stage that holds a point. The stage registers outside the lanes
are clocked through gates enabled by ``advance`` and the valid bit of their input:

.. list-table::
   :header-rows: 1
   :widths: 30 40

   * - Registers
     - Enabled at an advancing edge when
   * - Feeder read register and second register
     - the plane's read data or the read register holds a point (``read_stage_valid``)
   * - Feeder output register and coefficients
     - the second register holds a point of a sweep (``feeder_input_valid``)
   * - Top write register
     - a point enters it (``write_input_valid``): the lanes' output in RUN, the read register in SEND and
       the xm halo word in LOAD

The lane stages are numbered from 0, the tile input register, to 15, the register that drives ``result``.
The lanes receive their own copy of the flags' next state, in which the room flag is also cleared while
``lane_active_next`` is low. ``lane_active_next`` is set while a point of a sweep is in the second
register, the feeder output register or lane stages 0 to 14, from registered state only, so it can keep the
lanes advancing one edge longer than needed but never holds them while a point must move inside them. A
point on stage 15 is taken by the write register at the top's next advancing edge whether or not the lanes
advance. The lanes therefore advance with the top at every edge at which a point of a sweep moves into or
through them, and hold while the element idles, loads, sends or discards. An RTL assertion
(``lanes_run_with_points``) checks in every bench run that the lanes' copy was set at each edge at which a
point was in the feeder output register or lane stages 0 to 14. The enables move none of a point's edges,
so the read-to-write depth stays at 21 cycles.

The enables save power only outside sweeps. In a sweep every SRAM is accessed in at least 256 of its 277
cycles, and the lanes and the feeder advance as before, so a run of sweeps without pauses draws nearly
what it drew without them.


Sizes and margins
=================

Column depth
------------

The column depth moves the area most, because it sets the plane SRAMs. It is planned at 2,048 points and
accepted from 1,024 to 4,096. The first synthesis gave 8 x 20,418 + 37,588 = 200,932 cells over both
levels, against the estimated 224,000, so the depth stays at 2,048. Every figure in this specification is
for 2,048 points, 256 words.

Outline and channels
--------------------

The floorplan script sizes the outline from the parts, and the lane array sets the height. A tile is sized
so that its cell area with scan flops in (2,672 um\ :sup:`2` at the first synthesis) fills 58% of its core
at an aspect of 1.05, which gives a core of 69.66 x 66.15 um and, with 1.08 um margins, a tile of 71.82 x
68.31 um. Sized from the area before the scan swap, a tile would reach 61.5% after it.

.. list-table::
   :header-rows: 1
   :widths: 22 40 16

   * - Size
     - Derivation
     - um
   * - Lane array, width
     - 2 x 71.82 + 10.8 (two tile columns and a channel)
     - 154.44
   * - Lane array, height
     - 4 x 68.31 + 3 x 10.8
     - 305.64
   * - Halo zone, width
     - 2 x 33.25 + 32.0 (two bank columns and the halo channel)
     - 98.5
   * - Core, width
     - 98.5 + 16.2 (feeder strip) + 154.44, on the site grid
     - 269.19
   * - Core, height
     - 305.64 + 0.27 (a spare row, as the tiles snap to the tracks above the core's edge), on the row grid
     - 305.91
   * - Die
     - 3.024 on the west for the pins and 1.08 on the other sides
     - 273.294 x 308.070
   * - South strip under the halo zone
     - 305.91 - 4 x 46.8 (banks) - 3 x 0.54 (two rows between stacked banks) - 84.0 (planes) - 3.78 (gap
       below the planes)
     - 29.3
   * - Channel between facing plane SRAMs
     - (98.5 - 4 x 16.72) / 2
     - 15.81

The aspect is 308.070 / 273.294 = 1.13, inside 1.0 to 1.3, and the die's 84,194 um\ :sup:`2` is within the
locked outline goal of 85,000 um\ :sup:`2`. The tile's 4,906 um\ :sup:`2` is within its goal of 4,950
um\ :sup:`2`. The own checks of the run ``spe_spacing`` measured the same outline, aspect 1.127.

The channels between tiles are 10.8 um, 1.2 um inside the limit of 12 um, and stay plain: the top's logic
is kept out, and only buffers on nets that cross the array may stand in them. The run ``spe_route``
measured the widest as 10.794 um, since the tiles snap to the tracks. The feeder strip is 16.2 um wide. At
10.8 um it had no room for the feeder output registers (run ``placement_2``), and it was widened before
``placement_3``.

The halo channel between the two bank columns is 32 um wide. It holds the link input registers, the
staging, the bank control and the halo read registers, about 5,000 flops with their selects, which fill
about 44% of its rows. At the 18 um first planned they filled 88% of the rows left after the 2 um row cut
beside the macros. The run ``spe_route`` measured 49% of the channel's rows used (32.0 x 187.2 um).

Sweep period
------------

With halos on time and no backpressure, a sweep reads its 256 words at 256 consecutive edges and writes the
last one 21 edges after its read, and the next sweep's first read follows that write. The sweep period is
therefore 256 + 21 = 277 cycles, against a goal of at most 280. The workload run measures it as
``FIGURE sweep_cycles``, the mean number of cycles from the first output beat of one sweep to that of the
next. It read 277 in the bench run ``workload`` of the top's sign-off in the run ``spe_spacing``.

Halo buffer depth
-----------------

Each link holds 131 beats, 128 in its two banks, 2 in staging and 1 in the link register. The two banks
hold half a sweep, and the fabric holds the rest of a sweep boundary's beats (see Fabric buffering). The
staging lets the bank that is not being read take its waiting beat in each cycle. A link that sends in each
cycle then does not fall behind when the pipeline advances only in alternate cycles.

Result queue depth
------------------

The room flag registered at edge e is set when the queue held at most two entries after edge e - 1. A push
happens only at an advancing edge, and the flag registered at edge e is what allows a push at edge e + 1.
At most one other push happens in between, at edge e, and pops only lower the count. The queue therefore
holds at most 2 + 2 = 4 entries after the allowed push, and four entries hold each committed push.

With ``out_ready`` held high the queue pops at each edge at which it pushes, holds one entry and keeps the
flag set, and a sustained stream advances in each cycle. After backpressure ends, the queue still holds an
entry when pushes resume and adds no gap to the output stream. Three entries would hold each committed
push with the flag set at one entry, but the queue would then run empty for a cycle after each period of
backpressure.

Fabric buffering
----------------

Two neighbours that run in step need the whole of a sweep's 256 result beats in flight at once. The sender's
last beat of sweep k leaves at cycle 276 of that sweep, and the receiver's sweep k + 1 reads its first halo
only after its own drain, at cycle 277. The same holds for SEND before sweep 1. The receiver's halo buffer
holds 131 of the beats. The sender's result queue has four entries, but its pipeline advances only once the
queue has held at most two beats (Result queue depth), and it must advance both to finish the sweep and to
start the next one. All but two of the 256 beats must therefore leave the sender, so the fabric must hold at
least 256 - 131 - 2 = 123 beats on each link and direction. With fewer, the two neighbours stop at a sweep
boundary with all buffers full, each waiting for the other.

The fabric is required to hold 125 beats, which leaves a margin of two. The figure of 121 beats that counts
all four queue entries is too small, because a stopped queue holds three or four beats and its room flag
stays clear above two. The array test (Verification) confirms the threshold: two elements complete at 123
beats and deadlock at 122 and 121.

Clock insertion and skew
------------------------

The insertion delay from the ``clk`` pin to every flop and SRAM clock pin, the tiles' flops included, is at
most 595 ps, to match the router, and the skew over the whole element is at most 100 ps. The plan split the
insertion as at most 300 ps from the pin to each tile's clock pin and at most 250 ps inside a tile, with 45
ps of margin. The routed tile takes 173.2 to 194.8 ps at SS (run ``lane_reroute``, commit 61557ec), so the
top's tree reaches each tile's pin that much earlier than its own flops and SRAMs, and the split of 300 ps
does not bind. Only the flat measurement shows the skew. On the layout of the run ``spe_closure`` the tiles' pins came 72
ps apart on the extracted wires (read in the run ``spe_balance``), and flat insertion reached 597.9 ps with 110.3 ps of skew at SS; the tree of
the run ``spe_balance`` and its balance on the routed wires brought them within the limits.

.. list-table:: Flat insertion over 26,420 clock pins, run ``spe_spacing``, stages of commit 0f342eb
   :header-rows: 1
   :widths: 10 20 14 20

   * - Corner
     - Insertion (ps)
     - Skew (ps)
     - Margin to 595 ps (ps)
   * - SS
     - 469.8 to 530.9
     - 61.1
     - 64.1
   * - FF
     - 288.4 to 323.2
     - 34.8
     - 271.8

IR drop shares
--------------

The static drop is within 3% on each rail. The drops of the two levels add, so the limit is split as 2.2%
in the top and 0.8% inside a tile (Power). The run ``spe_spacing`` measured 1.73% in the top at the bump
points, and the lane's sign-off in the run ``lane_reroute`` 0.21% from its M5 pins.

Port budgets
------------

The top's port budgets are listed in the Pearlite-SPE Interface, section Port timing. They count from the mean clock arrival at the port registers. In ``func`` a halo link input leaves
the element 1,111 - 445 - 33 = 633 ps to its first register, and an output takes 1,111 - 500 - 33 = 578 ps
from its register to the pin. The register port's 2.5 ns each way leave 2,467 ps of the 5 ns period. In
``shift`` every port has 40% of the 10 ns period each way.

The lane's port budgets divide each path between the top and a tile into the top's part and the tile's part.
The budget is the top's part, given against the mean clock arrival. The tile's part is what is left of the
period after the setup uncertainty. The minimum delay is 0 on every lane port.

.. list-table::
   :header-rows: 1
   :widths: 22 44 10 10

   * - Lane port
     - Path in the top
     - Budget (ps)
     - Tile's part (ps)
   * - ``u``, ``xm``, ``xp``, ``ym``, ``yp``, ``zm``, ``zp``, ``c0``, ``c1`` (input delay)
     - From the feeder output register in the feeder strip to the tile pin. Operands of the east column
       cross the west tile on M6.
     - 500
     - 578
   * - ``flag_next`` (input delay)
     - From the registered state of the four halo buffers, the result queue and the sequencer through the
       next-state logic, and broadcast to all eight tiles.
     - 700
     - 378
   * - ``result`` (output delay)
     - From the tile pin to the top write register in the plane zone.
     - 550
     - 528

The feeder strip lies along the lane array, and the operand route is at most a tile width and a channel. The
tile keeps most of the period to spread its 288 input bits to its input register. The flags' next state is
logic followed by the longest route of the element, from the halo channel and the output queue to the far
tiles, while the tile only registers the five flags beside its pins. The top therefore has the largest part
there. The result returns to the plane zone in the north-west, which is farther from the lane array than the
feeder strip, and the top's part is larger than for the operands. In ``shift`` each lane port has 40% of
the period each way, and the lane's outputs load 4 fF as the top's do.

The lane's timing views compute the setup and hold arcs of every input for an input transition of 10 to
100 ps, setup at the slowest edge and hold at the fastest, and give each input a ``max_transition`` of
100 ps, so the top's repair holds every net into a tile to that limit and the top's timing closes each
tile input path at it. The lane's own sign-off constraints keep a ``BUFx4_ASAP7_75t_L`` driving cell on
every input, since sign-off requires one, and ``set_input_transition`` would not apply beside it. Before this limit the views gave setup and hold
at each input for a sharp edge and hid the slow edge of the flag net that one buffer drove into four tiles,
which made a tile's first cell take 453 ps in the flat timing of the run ``spe_route``. The flat timing across the hierarchy
checks the real paths, skew included.


Resets
======

Each domain has its own active-low reset, asynchronous at the pin: ``rst_n`` for ``clk`` and ``reg_rst_n``
for ``reg_clk``. Each passes through a two-flop synchronizer clocked by its own domain, and the inverted
synchronizer output is the domain's internal reset. The internal reset is asserted one edge after the first
edge that samples the pin low, and released one edge after the first edge that samples it high. A pin change
that meets no setup time at an edge can be sampled one edge later. Every control register resets
synchronously on the internal reset, all at its first edge, and data-path registers have no reset. The
exception is the pair of ``reg_clk`` flops that carry the core's serving state to the register side, which
the internal core reset clears asynchronously and the register reset does not clear.

A core reset alone resets the core domain. The register map returns to its reset values, the sequencer
becomes idle with k = 1 and coefficient index 0, the halo buffers and the result queue become empty and
the beats in them are lost, a command in progress is abandoned, and the stall flags clear. The SRAM
contents are kept. The register side of the register port keeps a pending request.

A register reset alone resets the register side of the register port. It drops the request in progress and
lowers ``reg_ack``. The registers of the register map and all core-domain state keep their values.

No port accepts or offers a transfer while the logic behind it is in reset. The halo links' ready and
``out_valid`` are low while the internal core reset is asserted, and ``reg_ack`` does not rise from its
assertion until the core serves register requests again. ``reg_ack`` is low while the internal register
reset is asserted. In the first cycle after a reset ends, the ports already show their reset state. The
Pearlite-SPE Interface gives the outcomes at the ports.

Each reset pin must stay low for at least 4 cycles of its own clock (``rst_n`` 4 cycles of ``clk``,
``reg_rst_n`` 4 cycles of ``reg_clk``). The length covers the two synchronizer stages, after which the
internal reset is asserted, the edge at which the control registers reset, and one spare cycle for an
assertion that the first sampling edge misses.

At power-up, ``reg_rst_n`` must have been low for its minimum length before ``rst_n`` rises, because the
register side's power-up state can hold a request that the core performs when it first serves.


Floorplan
=========

Data flows from the router on the west edge through the halo buffers and the planes into the feeder and the
tiles on the east, and results return to the planes and the west edge. The outline is a rectangle of
aspect 1.0 to 1.3. The plan's first floorplan was about 314 x 316 um, and sized from the first synthesis
the die is 273.294 x 308.070 um (Outline and channels).

.. list-table::
   :header-rows: 1
   :widths: 16 60

   * - Zone
     - Place and contents
   * - Lane array
     - The east part. Two columns by four rows of tiles, all unrotated with their pins on the west face,
       lanes 0 and 1 in the north row and lanes 6 and 7 in the south row, with plain channels of 10.8 um
       between them. Top signals to the east column cross the west column on M6, because M7 is vertical.
   * - Feeder strip
     - 16.2 um wide along the west face of the lane array. Beside each tile row lie the slices of that
       row's two lanes (448 operand bits and their coefficients).
   * - Halo zone
     - The west part. Two columns of four halo banks face the 32 um halo channel, the west column
       mirrored, links xm to yp from north to south with each link's two banks facing each other. The
       channel holds the link logic and the halo read registers.
   * - Plane zone
     - The north-west. The four plane SRAMs stand in facing pairs with the plane read and write registers
       between them.
   * - Output queue
     - The south strip at the end of the halo channel, next to the west edge and the output port's pins.
   * - Register block
     - A strip on the south edge beside the ``reg_*`` pins, with the reset synchronizers.

The halo links and the output port are on the west edge, where the router abuts, as 1,290 signal pins
(5 x 258) on M4 and M6, each link beside its banks and the output port beside the output queue. The register
port, the clocks, the resets and the scan ports are on the south edge on M5, and the north and east edges
carry no pin. The Pearlite-SPE Integration Notes, section Pins, give the pin map.


Clocking
========

Both clocks enter at the south edge. The budgets of ``clk`` for insertion and skew are derived in Clock
insertion and skew. The SRAM clock pins and the top's flops are balanced to the tile flops. The ``reg_clk``
tree serves only the register side in the south strip. Registers at the element's ports are clocked near the
mean arrival.

The top's tree is built by its own script. Each clock gate's flops are split into regions of at most 20 um,
and each region has its own copy of the gate, with a subtree of leaves and buffer levels below it. Each
SRAM's gate heads a group of its own, with a leaf at the macro's pin. Every group (gate copy, free
registers) has the same number of stages, and delay buffers bring the groups' mean arrivals together. Behind
a gate that drives a single stage the delay buffers stand between the gate and that stage, so that they stop
with the gate's registers. The tiles' clock pins are reached through a trunk in the middle row channel, midway
between a buffer for each tile column, so that the two legs have the same length; the trunk's feed runs from
the entry north beside the west column and east along that channel. Below each column buffer a buffer for
each pair of rows drives one buffer beside each tile's pin. The tree's long nets take twice the layers'
spacing, which keeps signal wires from coupling onto them. The balance takes the tiles' flops at 161 ps after
their pin at SS, as the flat timing of the run ``spe_balance`` measured them, and the repair on the routed
database brings the tiles' pins together again on the extracted wires.

The clock slew is at most 60 ps, the specification's limit, at each pin of the clock trees (buffers, clock gates and
clock pins). The tree is built to meet it at the slow corner, and it is measured on the final layout at each
corner and mode. At SS the lane's worst pin is 48.3 ps and the top's 53.4 ps (run ``spe_spacing``); the
first routed top had 34 pins over the limit on the long upper nets of its tree, the worst at 149.2 ps (run
``spe_route``).


Power
=====

Each tile has M1 and M2 rails and M4 and M5 straps, with its supply pins on M5. The top adds straps on M5 to
M7, uses M8 and M9 for power only and places macro grids on M5 over the SRAMs' M4 supply pins. Strap widths
and pitches are chosen in the power grid script to meet the shares below, and the static IR analysis of
each level checks them.

The plan estimated 150 to 200 mW, with 3 mW for each plane SRAM and 2 mW for each halo SRAM at full rate.
The static drop is within 3% on each rail, and because the drops of the two levels add, it is split as 2.2%
in the top and 0.8% inside a tile. The tile's share was set from the plan's estimate of its density, 1.5 to
2 times the die's, which its rails carry only over the short path from the M5 straps to the cells. The top
keeps the larger share for the longer path from the bumps through M9 to M5, which carries the whole
element's current. With the workload's activity the run ``spe_spacing`` measured 131.8 mW for the element,
1.6 W/mm\ :sup:`2` over the die, and the lane's sign-off in the run ``lane_reroute`` 6.29 mW for a tile,
1.3 W/mm\ :sup:`2`. Both rest on the SRAMs' assumed power and typical views and are estimates.

Sign-off counts each tile at its own run's power, each SRAM at the figure above on top of its typical view's
own power, and the top's cells with the workload's activity. Release 1.0's 131.8 mW break down as follows
(run ``power_breakdown``, at TT):

.. list-table::
   :header-rows: 1
   :widths: 50 12

   * - Part
     - mW
   * - Eight tiles at the lane's sign-off power (6.286 each)
     - 50.3
   * - SRAMs at 3 and 2 mW each (*estimate*)
     - 28.0
   * - SRAMs' typical views, of which 29.0 on the clock pin at every edge (*estimate*)
     - 30.9
   * - Top clock tree, gates and delay buffers
     - 10.9
   * - of which delay buffers ahead of gates, at the full clock rate
     - 3.5
   * - Top flops, of which 4.1 on their clock pins
     - 6.0
   * - Top combinational cells, of which 1.4 on the nets into the tiles
     - 5.6

Most of the top's own power and most of the tiles' was clock power in cycles without work: gates enabled by
``advance`` alone clocked 2,719 of the top's flops and every flop of the lanes in 99.8% of the cycles, while
the sequencer was busy in 42.6%. The stage enables, the SRAM gates and the delay buffers behind the gates
(Stage enables, Memories, Clocking) were made for that. With them, sign-off's power check on the routed
database of the run ``spe_power`` read 82.9 mW for the element (*estimate*): 26.3 mW in the tiles at 3.29
mW each, 38.6 mW in the SRAMs and 18.0 mW in the top's cells.

Wafer integration is assumed to feed each rail from above through bumps on a 50 um grid with 16 um pads,
and sign-off's power sources are the M9 points under each pad (to be confirmed by wafer integration). The
top's M8 and M9 straps are 1.8 um wide on a 6.25 um pitch, so that every pad covers two straps of its rail,
and stay below the 1.805 um from which a via onto them needs two cuts. ``scripts/bump_sources.py`` generates
the points from the top's database.


Scan and clock gating
=====================

Every flop is on a scan chain. The flow replaces each ``DFFHQN`` with an ``SDFH`` after the floorplan and
stitches the chains by location after global placement. The register block's two serving-state flops, which
the internal core reset clears asynchronously, are ``DFFASRHQN``, for which the kit has no scan flavour: the
top's last routed repair puts a scan multiplexer (``AO22``, data on the inverted ``scan_en``, scan input on
``scan_en``) in front of each, joins both to chain 8 before the chain's flop nearest them, the first stage
ahead of the second, and holds their clear off while ``scan_en`` is high (an ``OR2`` of the clear and
``scan_en``), so that a shift neither passes them by nor clears the chain. The chains invert. Clock gates are ``ICG``
cells behind the ``clock_gate`` wrapper, with the test enable on ``scan_en``. The pipeline's stage registers
are clocked through gates enabled by ``advance`` and the valid bit of their input (Stage enables), each
SRAM through a gate enabled by its ``ce_in`` (Memories), and the wide registers with enables (halo
registers, register map, coefficient table) are gated too.

There are nine chains at the top ports. Chain k (0 to 7) runs from ``scan_in[k]`` through the four chains
of tile k in series and then through a band of the top's own ``clk`` flops into ``scan_out[k]``, so each
tile's first scan input stays on the port as the RTL wires it. Chain 8 holds the ``reg_clk`` domain. No
chain ends on a synchronizer's first stage. Once the top's clock tree is built, the top's ``clk`` flops are
stitched again in falling clock arrival at FF, each chain keeping its band, so that a scan hop goes to a
flop clocked no later than its source. In the run ``spe_route`` the lane's 2,007 flops were on its four
chains, the top's chains 0 to 7 held 3,301 flops each (1,294 of the top's and a tile's 2,007) and chain 8
held 79, all 26,487 flops of the netlist. In that run the top's flops still preceded each tile; since the
run ``spe_closure`` they follow it, and the scan flush of the run ``spe_spacing`` found the nine chains of the
final netlist intact, 26,487 flops, and the lane's four, 2,007 flops. In the run ``scan_clear`` chain 8 holds 81 flops, the two
serving-state flops among them, and the scan flush found the nine chains of the final netlist intact, all
26,490 flops.


Verification
============

The reference model comes first and writes the test inputs and expected beats from fixed seeds. The
self-checking testbench is written from this specification and the Pearlite-SPE Interface, and compares
every output beat with the model's bit for bit.

.. list-table::
   :header-rows: 1
   :widths: 16 60

   * - Run
     - Content
   * - workload
     - A sustained multi-sweep run with halos on time and no backpressure. It prints
       ``FIGURE sweep_cycles`` and gives the activity for power.
   * - random (seeds 1 and 2 in sign-off, 1 to 4 in ``make result-random``)
     - Random gaps on all four links and random output backpressure. The run counts the beats offered and
       accepted on each link and the beats sent and accepted on the output port. It fails unless every
       offered beat is accepted, each link and the port move exactly the beats that the commands take and
       send, and every point matches. LOAD takes 256 beats of xm, SEND sends 256, and each sweep of RUN takes
       256 beats of every link and sends 256.
   * - alternate
     - Backpressure that alternates every cycle while every link sends every cycle.
   * - special
     - Floating-point special values, and rounding, alignment and cancellation events chosen at many
       points of every sweep and lane.
   * - registers
     - The register port and the register map.
   * - phases
     - LOAD, SEND and RUN with the next phase's beats held until LOAD is done, RUN 1 then RUN 2, LOAD after
       an odd total of sweeps, and two problems in succession with DISCARD, without reset.
   * - reset_core, reset_reg, reset_both
     - Each reset alone and both together at the minimum length, in mid-traffic and in every phase of a
       register request, with an access in the first cycle after the reset.
   * - reset_request
     - A register write or read swept over a core reset of 4 and 5 cycles, which falls in steps of a third
       of a cycle after ``reg_req`` rises, with the host holding ``reg_req`` up to three ``reg_clk`` cycles
       longer after ``reg_ack``. Each outcome is checked against the Pearlite-SPE Interface, section Resets
       at the ports, and every write is read back.

``make result-random`` runs the random run at seeds 1 to 4 on the RTL and on the final netlists of both
levels together, in Verilator with the kit's cell models and the project's SRAM models (record
``result_random``; repeated with the same beat and point counts on the netlists of release 1.0, record
``release_1.0``). Each run moves 1,024 xm beats, 768 beats on each other link and 1,024 output beats, and
compares 8,192 points.

An array test outside sign-off (``tests/array/run.sh``) connects two elements in a ring through fabric
queues on their x links, with the fabric's boundary beats on their y links. Every link has random gaps, and
the two hosts start each command at different times. Each element runs two problems, each of LOAD, SEND,
RUN of three sweeps and DISCARD, and every output beat is compared with the model's. The depths from 125
down to 120 were last run in the run ``array_depth`` and the other two rows by the script's own runs in the
own checks of the run ``spe_spacing``, all on the RTL of commit 6b9db4d:

.. list-table::
   :header-rows: 1
   :widths: 22 14 40

   * - Fabric depth (beats)
     - Seeds
     - Outcome
   * - 125, 124, 123
     - 1, 2, 3
     - Both problems complete, bit for bit.
   * - 122, 121
     - 1, 2, 3
     - SEND ends with 253 or 252 of its 256 beats delivered, and the first sweep never advances.
   * - 120
     - 1, 2, 3
     - Deadlock in SEND, with 251 beats delivered.
   * - 100
     - 1
     - Deadlock in SEND.
   * - 125, one expected bit flipped
     - 1
     - Fails on that beat.

The mutant runs of sign-off at commit 59731a9 catch 30 of 30 mutants over all modules and 19 of 20 in control logic in
``spe``, and 30 of 30 and 3 of 3 in ``lane``. The survivor in ``spe`` takes the core reset away from one bit
of the sequencer's valid pipeline (``register_valid_q``). The valid pipeline is clocked in every reset cycle,
so that bit takes the cleared value of the bit before it at the second edge of any core reset. A reset of the
minimum length holds the core in reset for four edges, and no port can show the change.

RTL freeze
==========

The RTL of both levels was frozen at commit ``6b9db4d`` after the first full pass of both levels through
layout and sign-off, and release 1.0 was built from it. That pass called for no RTL change. Its worst flat path, a stall path from the core reset synchronizer into the far tiles' flag
copies, missed through a weak long net into the tiles (run ``spe_route``), which the layout then drove
harder, and flat timing has met since the run ``spe_balance``. A later RTL change
needs a reason from a report, a review or a failing test, given in its commit and in the run records.

After release 1.0 the top's RTL was changed for power, each change on a line of the power report of the
release's sign-off (run ``power_breakdown``). The lane's RTL is unchanged.

- The SRAM wrappers gate each macro's clock with its ``ce_in`` (Memories). The report charged the twelve
  SRAMs 30.9 mW of clock-pin energy at every edge, with ``ce_in`` high in 27% to 40% of the cycles
  (``u_halo_xp.u_bank0.u_ram.ce_in`` at a duty of 0.27).
- The feeder's registers, the top's write register and the lanes' copy of the flags follow the valid
  pipeline (Stage enables). The report had the feeder's operand and read register gates enabled in every
  cycle of the workload, idle cycles included, and every stage gate of the lane enabled at a duty of 0.998
  (``g_product_centre_delay[0].u_gate.u_icg.ENA``), while the sequencer was busy in 42.6% of the cycles.

What has changed after the freeze is the layout flow and the constraints:

- The lane's timing views are computed for input transitions of 10 to 100 ps and give each input a
  ``max_transition`` of 100 ps (Port budgets).
- The top's scan chains follow each tile into ``scan_out[k]`` instead of preceding it, so each tile's first
  scan input stays on ``scan_in[k]`` as in the RTL (Scan and clock gating).
- The top's routed database is repaired on its extracted wires in four steps: two rounds, a swap of the
  last setup and slew misses' cells to SLVT, and a last repair. After each repair only the changed nets are
  routed, the others held in place (runs ``spe_balance`` and ``spe_second``; release 1.0 routed every net
  again after each of the first two rounds). Rounds of
  the router's own check then route again both nets of every spacing marker beside the newly routed wires,
  since the router keeps no end-of-line or corner rule against held wires (run ``spe_spacing``).
