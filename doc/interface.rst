======================
Pearlite-SPE Interface
======================

Pearlite-SPE meets its fabric router on the west edge through four halo links and one output port, all on
``clk``, and the host on the south edge through a register port on ``reg_clk``. The link of neighbour n is
named by its direction, n = xm, xp, ym or yp. The lane tile ``lane`` is a hardened block with ports of its
own.


Ports of spe
============

.. list-table::
   :header-rows: 1
   :widths: 16 6 6 14 44

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - Core clock.
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - Core reset, active low, synchronized to ``clk`` inside.
   * - ``halo_<n>_valid``
     - in
     - 1
     - ``clk``
     - A beat is on ``halo_<n>_data``.
   * - ``halo_<n>_data``
     - in
     - 256
     - ``clk``
     - One beat of neighbour n, eight points in the word layout of the Pearlite-SPE Specification, section
       Data layout.
   * - ``halo_<n>_ready``
     - out
     - 1
     - ``clk``
     - The element can take a beat. From a flop, gated by the core reset.
   * - ``out_valid``
     - out
     - 1
     - ``clk``
     - A beat is on ``out_data``. From a flop, gated by the core reset.
   * - ``out_data``
     - out
     - 256
     - ``clk``
     - One result or SEND beat, in the word layout. From flops.
   * - ``out_ready``
     - in
     - 1
     - ``clk``
     - The router can take a beat.
   * - ``reg_clk``
     - in
     - 1
     -
     - Register port clock, asynchronous to ``clk``.
   * - ``reg_rst_n``
     - in
     - 1
     - asynchronous
     - Register-side reset, active low, synchronized to ``reg_clk`` inside.
   * - ``reg_req``
     - in
     - 1
     - ``reg_clk``
     - Request.
   * - ``reg_we``
     - in
     - 1
     - ``reg_clk``
     - 1 for a write, 0 for a read.
   * - ``reg_addr``
     - in
     - 8
     - ``reg_clk``
     - Word address.
   * - ``reg_wdata``
     - in
     - 32
     - ``reg_clk``
     - Write data.
   * - ``reg_ack``
     - out
     - 1
     - ``reg_clk``
     - Acknowledge. Gated by the register reset.
   * - ``reg_rdata``
     - out
     - 32
     - ``reg_clk``
     - Read data while ``reg_ack`` is high, 0 while it is low.
   * - ``scan_en``
     - in
     - 1
     - static
     - 0 in ``func``, 1 in ``shift``. Selects the scan path and enables every clock gate.
   * - ``scan_in``
     - in
     - 9
     - ``clk`` (0 to 7), ``reg_clk`` (8)
     - Scan chain inputs.
   * - ``scan_out``
     - out
     - 9
     - ``clk`` (0 to 7), ``reg_clk`` (8)
     - Scan chain outputs.

Before the chains are stitched, ``spe`` wires the four chains of tile k in series from ``scan_in[k]`` to
``scan_out[k]``, and ties ``scan_out[8]`` low. The layout adds the top's own flops behind each tile's
chains and the ``reg_clk`` flops on chain 8 (Pearlite-SPE Specification, section Scan and clock gating).


Port timing
===========

Budgets are given against the mean clock arrival of the port's clock, and the minimum delay is 0 on every
port.

.. list-table::
   :header-rows: 1
   :widths: 36 10 18 18

   * - Ports
     - Mode
     - Input delay
     - Output delay
   * - ``halo_*``, ``out_*``, ready included
     - ``func``
     - 445 ps
     - 500 ps
   * - ``reg_*``
     - ``func``
     - 2.5 ns
     - 2.5 ns
   * - ``scan_*``
     - both
     - 40% of the period
     - 40% of the period
   * - every other signal port
     - ``shift``
     - 40% of the period
     - 40% of the period
   * - ``rst_n``, ``reg_rst_n``
     - both
     - asynchronous, at most 1.111 ns to the synchronizer
     -

Each input is driven by ``BUFx4_ASAP7_75t_L`` and each output loads 4 fF.


Halo links
==========

A beat transfers at a rising edge of ``clk`` at which ``halo_<n>_valid`` and ``halo_<n>_ready`` are both
high. Once the sender raises valid, it keeps valid high and the data unchanged until the beat transfers.
``halo_<n>_ready`` does not depend on ``halo_<n>_valid`` in the same cycle, and a beat that is accepted
always has a place. Ready is low exactly in the cycles in which the link's buffer holds 131 beats, so while
nothing reads a link it accepts 131 beats.

The element takes the beats of each link in order, and drops or repeats none. LOAD takes the next 256 beats
of the xm link, each sweep of RUN takes the next 256 beats of each link, DISCARD takes the next 256 beats
of each link and SEND takes none. Beat w of a sweep carries the neighbour's points of word w. Beats that
arrive before the command that takes them wait in the link's buffer.


Output port
===========

A beat transfers at a rising edge of ``clk`` at which ``out_valid`` and ``out_ready`` are both high. Once
the element raises ``out_valid``, it keeps it high and ``out_data`` unchanged until the beat transfers, and
only a core reset withdraws it. ``out_ready`` may take any value in any cycle and may stay low for any time,
while the element holds its results. SEND sends words 0 to 255 of its plane and each sweep sends its 256
results, in word order. No beat is dropped or repeated.


Register port
=============

Every access is a four-phase handshake on ``reg_clk``:

1. The host raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata``, and keeps all four stable
   until it sees ``reg_ack`` high.
2. The element performs the access at the third rising edge of ``clk`` after the ``reg_clk`` edge that
   takes ``reg_req``, and ``reg_ack`` rises at the third rising edge of ``reg_clk`` after that. Each
   crossing can take one edge more. For a read, ``reg_rdata`` holds the value read while ``reg_ack`` is
   high. After a write it is 0.
3. The host lowers ``reg_req``.
4. The element lowers ``reg_ack``. The host raises its next ``reg_req`` only after it sees ``reg_ack`` low.

A read returns the value that the register holds in the cycle before the edge that performs it, and has no
other effect.


Register map
============

.. list-table::
   :header-rows: 1
   :widths: 10 11 7 12 52

   * - Address
     - Name
     - Access
     - Reset
     - Fields and meaning
   * - 0x00
     - ``COMMAND``
     - W
     - none
     - Bits 2:0, the command code: 1 LOAD, 2 SEND, 3 RUN, 4 DISCARD. Reads 0.
   * - 0x01
     - ``STATUS``
     - R
     - 0x00010000
     - Bit 0 busy. Bits 3:1 the code of the command in progress, 0 when idle. Bits 31:16 the sweep number
       k, that of the sweep in progress or of the next one.
   * - 0x02
     - ``SWEEPS``
     - RW
     - 0x00000000
     - Bits 15:0, the number of sweeps that RUN performs.
   * - 0x03
     - ``BOUND_LO``
     - RW
     - 0x00000000
     - The binary32 value that stands for z = -1.
   * - 0x04
     - ``BOUND_HI``
     - RW
     - 0x00000000
     - The binary32 value that stands for z = 2048.
   * - 0x05
     - ``COEF_LEN``
     - RW
     - 0x00000001
     - Bits 4:0, the number of coefficient table entries in use, 1 to 16.
   * - 0x40 + 2i
     - ``C0_i``
     - RW
     - 0x00000000
     - c0 of table entry i, i = 0 to 15, binary32.
   * - 0x41 + 2i
     - ``C1_i``
     - RW
     - 0x00000000
     - c1 of table entry i, binary32.

Bits outside a register's fields read 0, and writes ignore them. Addresses that are not listed read 0 and
ignore writes, and writes to ``STATUS`` are ignored. The function of the commands, the sweep number and the
coefficient index are given in the Pearlite-SPE Specification, section Commands.


Requests that meet
==================

The table gives the outcome wherever two requests can meet on one register or resource. The only order
left free is that of a register request against a core reset, given in Resets at the ports.

.. list-table::
   :header-rows: 1
   :widths: 34 56

   * - Case
     - Outcome
   * - A write to ``COMMAND`` while a command is busy, for example LOAD while a sweep runs
     - Ignored, and the running command goes on unchanged. The sequencer sees the write at the edge after
       the one that performs it, and accepts it there only if busy is low after the performing edge. A
       write performed at the edge at which busy falls is therefore accepted, and one performed at the
       edge before it is ignored.
   * - A write to ``COMMAND`` with bits 2:0 other than 1 to 4
     - Ignored, and ``STATUS`` is unchanged.
   * - A read of ``STATUS`` after a ``COMMAND`` write
     - The command is accepted at the edge after the one that performs the write, before the write's
       handshake ends, so the next request sees the command busy or already done. A RUN with ``SWEEPS`` =
       0 is done two edges after the write.
   * - A write to ``C0_i``, ``C1_i``, ``BOUND_LO``, ``BOUND_HI`` or ``COEF_LEN`` during a command
     - A sweep keeps the values it latched at its start edge, and the write takes effect from the first
       sweep that starts after the edge that performs it. A write performed at a sweep's start edge is not
       seen by that sweep. A write performed while no sweep runs is used by the next sweep.
   * - A write to ``SWEEPS`` while RUN is busy
     - The RUN in progress keeps the count it took when it was accepted, and the next RUN uses the new one.
   * - A write to ``COEF_LEN`` with bits 4:0 outside 1 to 16
     - Ignored, and ``COEF_LEN`` keeps its value.
   * - A halo bank read and a link beat due for the same bank in one cycle
     - The read wins, and the beat waits in the link register or the staging until a cycle in which its
       bank is not read. Two waiting beats for different banks are written in one cycle. The link does not
       see the conflict, because its ready depends only on the number of beats held.
   * - Beats on a link that no running command reads
     - They wait in the link's buffer, in order, for the next command that reads the link. Ready falls
       when the link holds 131 beats.
   * - Beats on the xm link while LOAD runs
     - LOAD takes the next 256 beats of the link as the column, whatever their source. The host keeps
       other beats off the link until LOAD is done (Pearlite-SPE Integration Notes, section Command
       order).
   * - DISCARD with fewer than 256 beats waiting on a link
     - DISCARD waits for the missing beats and stays busy until its last halo read.
   * - Output backpressure while a sweep drains
     - The whole pipeline holds while the result queue holds more than two beats, and the drain holds
       with it, so no point is lost and the read-to-write bound, which counts advancing cycles, still
       holds. The next sweep's first plane read waits for the last plane write of the sweep. The links
       keep accepting the next sweep's beats until each holds 131.
   * - Output backpressure during SEND
     - SEND's plane reads hold with the pipeline, and SEND stays busy until its last beat is in the result
       queue.
   * - LOAD or DISCARD while the result queue holds beats of an earlier command
     - These commands push nothing, but they hold with the pipeline while the queue holds more than two
       beats, and go on as the router takes beats.
   * - A plane read and a plane write
     - They never meet on one plane (Pearlite-SPE Specification, section Commands). SEND after RUN reads
       the plane that the last sweep wrote.
   * - A register reset during a command
     - The command goes on, and the register map keeps its values. A register request in progress is
       dropped (section Resets at the ports).
   * - A core reset during a register request, a link transfer or an output offer
     - See section Resets at the ports.

No other request at the ports shares an address or a resource.


Resets at the ports
===================

The timing and minimum length of each reset are given in the Pearlite-SPE Specification, section Resets.
The internal core reset is asserted after the second rising edge of ``clk`` after ``rst_n`` falls, and the
core's control registers reset at the third. It is released after the second rising edge of ``clk`` after
``rst_n`` rises. Every count of ``clk`` edges after a change of ``rst_n`` in this section is one more where
the first edge misses the change.

While the internal core reset is asserted, each ``halo_<n>_ready`` and ``out_valid`` is low and no beat
transfers. The beats held in the halo buffers and the result queue are lost, including those accepted
before the internal core reset was asserted. An offered beat is withdrawn, which is the only case in which
``out_valid`` falls before a transfer. In the first cycle after the core reset ends, each
``halo_<n>_ready`` is high and a beat offered in that cycle transfers at its closing edge, and ``out_valid``
is low.

The core domain serves no register request for 15 cycles after its internal reset ends, and serves again
from the 18th rising edge of ``clk`` after ``rst_n`` rises. A register request performed from then on finds
the register map at its reset values and the element idle, and a COMMAND is accepted. ``reg_ack`` does not
rise from the assertion of the internal core reset until the core serves again. The core's serving state
crosses into ``reg_clk`` beside the acknowledge, so ``reg_ack`` rises at the earliest at the third rising
edge of ``reg_clk`` after the 18th edge, and one edge later where a crossing takes one more.

While the internal register reset is asserted, ``reg_ack`` and ``reg_rdata`` are low. In the first cycle after
it ends, ``reg_ack`` is low and a ``reg_req`` that is high is taken as a new request. The register side
starts a new request only after the core domain's acknowledge of an earlier one has returned to zero, so the
first request after a register reset can take a few cycles longer than usual.

A register request that a reset meets has these outcomes:

.. list-table::
   :header-rows: 1
   :widths: 30 60

   * - Reset
     - Outcome for the request
   * - Core reset alone
     - The register side keeps the request, and when the core serves again it performs the request that the
       register side then holds. From the assertion of the internal core reset until the core serves again,
       the register side takes no acknowledge and releases no request, so it holds every request that it
       held at the assertion, even one whose ``reg_req`` falls meanwhile. It releases a request at the
       ``reg_clk`` edge after ``reg_req`` falls, and the core sees it two ``clk`` edges late. A ``reg_ack``
       that is high stays high until ``reg_req`` falls, whatever the core reset does. The outcome depends on
       whether ``reg_ack`` rose before the internal core reset was asserted:

       #. It had not. The request is performed after the reset and then acknowledged, whether or not the
          core performed it before the reset, so a write takes effect after the reset and a read returns the
          value after it. Every request raised after ``rst_n`` falls has this outcome.
       #. It had. The request was performed before the reset, and the reset clears a write. It is performed
          again after the reset if the register side still held it at the assertion, and not if ``reg_req``
          fell at least one ``reg_clk`` cycle before the assertion. Whether it is performed again when
          ``reg_req`` falls in the last ``reg_clk`` cycle before the assertion is free. Where ``reg_req``
          falls before the core serves again, ``reg_ack`` falls only after the core has performed the request
          again.

       A request whose ``reg_req`` is high when the internal core reset is asserted or when ``rst_n`` rises
       is therefore performed after the reset, and a write takes effect then. A read returns the value of the
       access that first raised its ``reg_ack``. An access performed again after the reset does not change
       ``reg_rdata``. A host reads a register back after a core reset to know whether a write acknowledged
       before the reset took effect.
   * - Register reset alone
     - The request is dropped and ``reg_ack`` falls. The request may or may not have been performed, and the
       host repeats it after the reset. A ``reg_req`` still high when the reset ends is taken as a new
       request. The registers of the register map keep their values.
   * - Both resets
     - The request is dropped and the register map returns to its reset values. A ``reg_req`` still high
       when the register reset ends is taken as a new request and performed after the core reset.


Ports of lane
=============

.. list-table::
   :header-rows: 1
   :widths: 26 6 10 8 44

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - Core clock.
   * - ``flag_next``
     - in
     - 5
     - ``clk``
     - Next state of the stall flags. Bit 0 halo xm, bit 1 halo xp, bit 2 halo ym, bit 3 halo yp, bit 4 room
       in the result queue.
   * - ``u``, ``xm``, ``xp``, ``ym``, ``yp``, ``zm``, ``zp``
     - in
     - 32 each
     - ``clk``
     - Operands of one point, binary32.
   * - ``c0``, ``c1``
     - in
     - 32 each
     - ``clk``
     - Coefficients of the sweep, binary32.
   * - ``result``
     - out
     - 32
     - ``clk``
     - The updated point, from the lane's last pipeline register.
   * - ``scan_en``
     - in
     - 1
     - static
     - As at the top.
   * - ``scan_in``
     - in
     - 4
     - ``clk``
     - Four scan chain inputs.
   * - ``scan_out``
     - out
     - 4
     - ``clk``
     - Four scan chain outputs.

The lane registers ``flag_next`` at each edge, without a clock gate, and advances at the edges that follow a
cycle in which all five registered flags are set. Every pipeline register of the lane, the tile input
register included, loads only at advancing edges. Operands and coefficients captured by the tile input
register at advancing edge s give their result on ``result`` after advancing edge s + 15, computed by the
rules of the Pearlite-SPE Specification, section Arithmetic, and held until the next advancing edge.

The lane has no reset port. The top drives ``flag_next`` to 0 during core reset, so the lane's flags clear at
the first edge of the reset and the lane holds. Before the chains are stitched, the RTL ties ``scan_out`` low
and leaves ``scan_in`` unread. The budgets of the lane's ports, and the input transition of 10 to
100 ps for which the lane's views are computed, are derived in the Pearlite-SPE Specification, section Port budgets.
