Placement of the trial netlist
==============================

Run place-p4 placed the synth-p4 netlist (commit b4a5641) with the project's
stages: floorplan, macro row, pins, taps, power grid, scan flop swap and global
placement on 4 threads.

The first attempt used the timing-driven global placement. Its resizer pass
stalled at the start of its repair of every net::

    Iteration |   Area    | Resized | Buffers | Nets repaired | Remaining
            0 |     +0.0% |       0 |       0 |             0 |    174766

It made no progress for over an hour and was stopped. A plain global placement
of the same database took 139 s. The stage now repairs slew, load and fanout
once between a first placement pass and the final one, and the timing-driven
passes are a setting that is off at this size.

With that, global placement ended with::

    worst slack max -948.4
    tns max -3011128.5

The worst path runs from a converter's edit-summary pointer through the delta
unit's acceptance of the summary and its flow-table read request into the
flow unit's read queue, 27 cells deep and through three units in one cycle::

    u_convert.g_conv[3].u_conv.meta_ptr[2]  ->  u_front.u_flow.q_data[3][15]

So the handshake between the converters, the delta unit and the flow unit must
be registered in the delta unit. This run missed the trial goal of -44 ps by
far, and the timing repair after it was not yet judged.
