P01 first floorplan, global route trial
=======================================

The first floorplan placed the four delay-line pairs with an open channel
between the two macros of each pair, for their capture registers. A trial
global route on a scratch placement at 16 lanes failed badly: the placer had
filled the channels with unrelated logic, and 924 nets crossed one channel.

The channels were then blocked to global placement except for two rows along
each pin edge, which hold the capture registers. The capture registers are
placed at the DOUT pins and fixed, and the first gather registers are held to
a band east of the delay line. After that change 0.5% of the die was over
capacity (the worst spot 133%), at the mouths of the channels.

With global-route parasitics the paths from the capture registers to the
gather failed by up to -2.15 ns, because the smallest flip-flops drive wires of
several hundred micrometres out of the channels. These paths must be sized and
buffered by the repair at global route, or shortened by the floorplan. The
clock tree and routing stages take this up.

Not recorded: TNS and hold of the scratch run, which was made only to judge the
channels.
