=====================================
Run 05: first detailed route (pass 1)
=====================================

The RTL of commit eeb753d, without scan stitching and spare cells, was taken
through the clock trees, global routing with antenna repair and detailed
routing by the stage scripts that were committed later in 0d22a62 and
3896a01 (they were not yet committed when the run was made). Its build and
logs were lost with the machine they ran on; the figures below were copied
from the logs while the run was read, and the run is kept as a record of what
the next pass changed, not as a result.

==========================  ==============================================
Step                        Result
==========================  ==============================================
Global route                0 overflow, 15.19% of capacity used
Global route timing         WNS -0.11 ns, TNS -0.14 ns (estimates)
Detailed route              0 violations after 42.5 minutes (8 threads)
Wire                        3,438,617 um, 305,293 vias
Extracted ``func`` slow     WNS +1.86 ns, worst path an SRAM read
``check_antennas``          23 nets over the ratio
Sign-off ``antenna``        fail: ratios 218 to 252 against 200 on Metal4,
                            on the key write-data nets at the key SRAMs'
                            input flops
Sign-off ``placement``      pass (1,174 s)
Sign-off ``grid``           fail: IOVDD and IOVSS had no source
==========================  ==============================================

What it changed:

- The antenna repair after global routing left 23 nets, so the route stage
  now repeats ``check_antennas`` with jumper-only repair and an incremental
  detailed route, up to three rounds (``flow/route.tcl``).
- The pad ring's own supplies are given sources at their pads' pins in
  ``[power]`` of ``signoff/aytos.toml``.
- The trial sign-off run did not finish before the machine stopped, so
  power, IR drop and the timing checks were not seen on this pass.
