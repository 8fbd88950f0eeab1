top_place_2
===========

With a 4 um buffer column beside each region, the west strip at 20 um and
the ordering controller's at 28 um (die 274.8 x 360.5 um):

========== ============ ============= =========
clock      setup WNS    setup TNS     hold WNS
========== ============ ============= =========
clk        -37.6 ps     -291.2 ps     +24.1 ps
cclk       -98.6 ps     -393.8 ps     +23.5 ps
========== ============ ============= =========

The worst cclk path was a scan link, not a functional path::

   u_egress.u_write.write_pointer[4]$_DFF_P_/QN (clk, launched at 9999 ps)
   u_egress.u_read.u_publish.gray[2]$_DFFE_PP_/SI (cclk, captured at 10000 ps)
   slack -98.6 ps

The chains were banded by place alone, so some linked a clk flop to a cclk
flop. The SI check stays timed although ``scan_en`` is held low, and
between the two unrelated clocks the timer found a window of 1 ps.

We changed two things:

- The stitch puts a chain's cclk flops first, right after ``scan_in``, so a
  chain changes clock at most twice: from ``scan_in`` (timed on clk) into a
  cclk flop, and from the last cclk flop into a clk flop.
- The functional constraints give these links the crossings' treatment:
  ``set_max_delay -ignore_clock_latency`` of 1.0 ns and no hold check. They
  name the SI pins of each clock's flops, not whole clocks.

While checking that run we also found that global placement had removed
the buffers that the stitch puts at the chain ends (it starts by removing
all buffers), which put ``u_lane0``'s ``scan_in[0]`` on the net of its
``job_data[80]``. Those buffers are now dont_touch (top_place_3).
