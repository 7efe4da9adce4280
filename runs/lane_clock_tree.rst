Lane clock tree
===============

The lane's tree was first built by ``clock_tree_synthesis`` from ``flow/lane/clock.tcl`` on the placed
database of the second placement of both levels, with LVT buffers from ``BUFx4`` to ``BUFx12``, a ``BUFx12``
root and clock wires estimated on M5. It stopped at once with both corners loaded::

    [ERROR CTS-0118] No phyiscal master cell found for dummy cell INVx2_ASAP7_75t_R.

With ``-dont_use_dummy_load`` it ran, and took the 37 clock gates as macro sinks, with the five free flag
copies on a register tree of their own::

    [INFO CTS-0011]  Clock net "clk" for macros has 37 sinks.
    [INFO CTS-0011]  Clock net "clk_regs" for registers has 5 sinks.

It stacked three buffer levels above each gate and two or three below it, 301 clock buffers in all, and then
delayed the flag copies to meet the gated flops. At SS, on the placement's wire estimate::

    188.08         network latency u_product_neighbours.product_rows[255]$_DFF_P_/CLK
            274.28 network latency u_sum_z.sum_exponent[8]$_DFF_P_/CLK
            303.85 network latency flags[2]$_DFF_P_/CLK   (falling edge)

That is over the specification's 250 ps inside a tile. Larger clusters (``-sink_clustering_size 30
-sink_clustering_max_diameter 60``) made it worse, 208 to 283 ps.

The tree is now built by the clock script itself. Every flop is five stages from the clock pin: a root buffer
at the centre of the gates, four branch buffers by quadrant, the clock gate (all resized to ``ICGx4``), a
middle level of at most four buffers per gate and leaf buffers of at most 20 flops, found by halving each
group across its wider spread. The flag copies take a buffer in a gate's place. Without the middle level the
288 input flops hung 16 leaves on one gate, whose output slew reached 115 ps and whose flops arrived 249 ps
after the pin, against 133 ps for a gate with two leaves. With it, gates with few or close flops still came
early, so delay buffers (``BUFx2``, about 20 ps each at SS) go ahead of each such gate until the mean of its
flops is within one step of the latest gate's; 36 were placed.

The first routed database from this tree read its own clock nets back from SPEF with no parasitics::

    [WARNING STA-1652] build/flow/lane/final/lane_slow.spef line 99885, pin clock_gate_14_leaf_1:78 not found.

Each new net had its driver's name, so an internal node of the net read as a pin of the instance. The nets now
end in ``_output``.

.. list-table:: Insertion at SS from the lane's clock pin, placement wire estimate
   :header-rows: 1

   * - Tree
     - Earliest (ps)
     - Latest (ps)
     - Skew (ps)
     - Clock buffers
   * - ``clock_tree_synthesis``
     - 188
     - 274 (304 falling)
     - 86 (104 falling)
     - 301
   * - own tree, no middle level
     - 133
     - 249
     - 116
     -
   * - own tree, middle level
     - 152
     - 236
     - 83
     -
   * - own tree, delay buffers
     - 167
     - 224
     - 56
     - 224

The post-tree repair of ``flow/lib/cts.tcl`` (setup and hold at both corners, 15 ps hold margin) found no
setup miss with either tree. It added 1,583 hold buffers after the stock tree and 1,536 after the own one.
The last buffers of those chains drive 468 scan inputs, 293 data inputs and 525 logic inputs.
