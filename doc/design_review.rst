==========================
Pearlite-SPE Design Review
==========================

The plan was reviewed before any design work by reviewers who had no part in it and worked from the
requirements and the plan alone. They worked concrete cases through it and reported only faults that they
could show. R1 to R13 are the findings of the first review and S1 to S4 those of a second review of the
plan. N1 was noted for the specification. P1 to P3 are the findings of a review of the power change after
release 1.0 (the stage enables, the lanes' copy of the flags and the SRAM clock gates), made in the same way
from the requirements and the changed Specification alone. A serious finding breaks function or closure, and a minor one is
an error of text, a rule left open or a budget left underived. Each fix is carried by the Pearlite-SPE
Specification, the Pearlite-SPE Interface or the Pearlite-SPE Integration Notes. The bench runs named below
are those of the Specification, section Verification.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 30 21

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Two neighbours in step need all 256 beats of a sweep in flight at the sweep boundary, and SEND
       before sweep 1 has the same peak. With the 107 fabric beats first asked for, the sender stops at
       beat 242, neither sweep ends and both elements deadlock.
     - Serious
     - The fabric depth is derived from the final queue depths and stated in the Integration Notes, now
       125 beats per link and direction (S2).
     - Array ring test. At 125 beats two elements complete two problems on three seeds with random gaps
       and unequal starts. Its threshold runs complete at 123 beats and deadlock at 122, so 125 has a
       margin of two beats and one beat less does not stop the elements, as the plan expected it to.
   * - R2
     - LOAD took the next 256 xm beats and echoed them. The xm link also carries the xm neighbour's echo,
       so an element loaded after that neighbour stores the neighbour's column in plane 0 and uses its own
       column as a halo.
     - Serious
     - LOAD sends nothing. SEND sends plane 0 as the first halos and is issued only after every element
       has finished LOAD.
     - ``phases``, with the next phase's beats held until LOAD is done, and the array ring test.
   * - R3
     - The kit's ``fakeram_256x128`` model ORs the write data into the stored word and starts at X, so
       LOAD stores X and 2.0 written over 1.0 reads back as infinity.
     - Serious
     - Plain-write simulation models for both macros. A stalled read keeps ``ce_in`` asserted, because the
       kit's models drive X after an edge with ``ce_in`` low.
     - ``workload`` and ``random`` seeds 1 and 2, which rewrite every plane word.
   * - R4
     - With one bank write per cycle, a link that sends every cycle and a pipeline that advances every
       other cycle, every read hits the bank of the oldest waiting beat and the backlog grows by one beat
       every two cycles. Beat 68 of the worked case was lost while the link's ready stayed high.
     - Serious
     - Each bank that is not being read takes the oldest waiting beat for that bank, so two beats can be
       written in one cycle, and ready counts the staged beats.
     - ``alternate``, checked bit for bit with no lost or repeated beat.
   * - R5
     - The 18 um halo channel, 2,621 um\ :sup:`2` of rows, was given about 5,100 flops and 3,000 selects,
       88% of its rows.
     - Serious
     - A 32 um channel at about 44% of its rows, in a die of about 314 x 316 um.
     - Channel utilization and congestion map of the placed top, in the run records: the floorplan check
       reads 50% of the halo channel's rows used in the run ``spe_spacing``, and the placement records give
       the global router's congestion.
   * - R6
     - The stall written as the AND of the flags holds the pipeline when everything is present.
     - Minor
     - The pipeline advances only when every flag is set.
     - ``random`` seeds 1 and 2.
   * - R7
     - Four cycles of backpressure on a point in flight broke the 24-cycle bound as first written, and a
       repeated read left its start edge unclear.
     - Minor
     - The bound counts cycles in which the pipeline advances, from the last edge at which the plane
       samples the point's address.
     - An RTL assertion or bench measurement of the depth, and ``workload``.
   * - R8
     - ``COEF_LEN`` = 0 gives no index, and a value above 16 points past the table.
     - Minor
     - ``COEF_LEN`` holds 1 to 16 and resets to 1, and other writes are ignored.
     - ``registers``.
   * - R9
     - M7 is vertical, so only M6 can carry top signals eastward across the west tile column.
     - Minor
     - Text corrected.
     - None needed, a text fix.
   * - R10
     - Tiles sized from the cell area before the scan swap reach 61.5% after it.
     - Minor
     - Tiles are sized at 58% of the cell area with scan flops in.
     - The floorplan check of tile utilization on the placed tile.
   * - R11
     - The IR shares were not derived from the power density, which is highest in the tiles.
     - Minor
     - The tile's share is derived from the tile's density.
     - Static IR drop in sign-off at both levels.
   * - R12
     - The SRAMs have typical views only, and the typical 218 ps access is about 295 ps at SS by the kit's
       buffer ratio.
     - Minor
     - Paths from the SRAMs are budgeted at 1.35 times the typical access, and sign-off keeps its 10%
       derate on the typical views.
     - Setup at SS in sign-off, an estimate because it rests on typical views.
   * - R13
     - Each tile row takes two lanes' feeder slices, which the plan did not place.
     - Minor
     - Text corrected.
     - None needed, a text fix.
   * - S1
     - After a RUN the neighbours' last results remain on every link, so a following LOAD takes a
       neighbour's old results from the xm link as the new column.
     - Serious
     - The DISCARD command takes the next 256 beats of every link, and every element finishes it before
       any LOAD data is sent.
     - ``phases``, with two problems in succession without reset.
   * - S2
     - The 121-beat fabric figure counts four result queue entries, but the queue stops the pipeline while
       entries are still free. A queue stopped at three entries leaves 255 places for a sweep's 256 beats,
       and the two elements deadlock.
     - Serious
     - The fabric holds 125 beats per link and direction, counting no result queue entry.
     - Array ring test, which deadlocks at 121 and 122 beats and completes at 123, on three seeds.
   * - S3
     - The plan did not say when the sweep number restarts. Restarted at every RUN, RUN 1 followed by RUN 2
       reads plane 0 twice and repeats coefficient index 0. Kept across LOAD, a LOAD after an odd total of
       sweeps leaves the next sweep reading plane 1.
     - Minor
     - k restarts only at core reset and LOAD, and continues across RUN commands.
     - ``phases``, with RUN 1 then RUN 2 and a LOAD after an odd total.
   * - S4
     - An element at the grid edge has links with no neighbour, so its first sweep waits on them for ever,
       and its neighbours then wait on it.
     - Serious
     - The fabric sends 256 boundary beats per sweep and for SEND on every link without a neighbour, as
       stated in the Integration Notes.
     - Array ring test, in which the fabric sends the boundary beats on both elements' y links.
   * - N1
     - The outcome of a register request that a core reset interrupts was left open.
     - Minor
     - The Interface states it. ``reg_ack`` does not rise from the assertion of the internal core reset
       until the core serves again, and the register side releases no request meanwhile, so the core
       then performs every request that the register side held at the assertion. A request without an
       acknowledge when the core reset is asserted is therefore performed after the reset and only then
       acknowledged.
     - ``reset_core`` and ``reset_both``, in every ``clk`` cycle of a register request, and
       ``reset_request``, which sweeps a register request over a core reset of minimum length, checks when
       ``reg_ack`` rises against the edge at which the core serves again and reads back every write.
   * - P1
     - The lane stages were not numbered. Read with stage 0 as the tile input register, the assertion on
       the lanes' copy covered stage 15 too and would fire falsely when the room flag holds the top in the
       last cycles of a drain with the last point on stage 15, which the write register takes while the
       lanes hold. Read the other way, ``lane_active_next`` left out the tile input register.
     - Minor
     - The Specification numbers the stages 0 to 15, sets ``lane_active_next`` over the second register,
       the feeder output register and stages 0 to 14, and the assertion ``lanes_run_with_points`` covers the
       feeder output register and stages 0 to 14, as the RTL has it.
     - The assertion in every bench run, among them the runs with random and with alternating output
       backpressure, and the bench itself, bit-exact against the model.
   * - P2
     - An enable stuck open (``lane_active_next`` tied to 1, a stage enable reduced to ``advance`` or an
       SRAM gate tied to 1) changes no output beat, so no bench run can catch it.
     - Minor
     - None in the bench. Such a mutant is the design before the change and changes only power. Sign-off's
       mutant check replaces a mutant that a proof shows to change no output, as it does for a
       power-saving enable, and the power figure of sign-off's workload is the check on the enables.
     - Sign-off's mutants and power checks.
   * - P3
     - The SRAMs' access figure of 27% to 40% holds only over the whole workload run. In a sweep every
       SRAM is accessed in at least 256 of 277 cycles, so in sweeps without pauses the gates save about
       2 mW, not the 20 mW that the whole run shows.
     - Minor
     - The Specification gives both figures and states that the enables save power only outside sweeps.
     - The power record of the change, which gives the workload's figures.
