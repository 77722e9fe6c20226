=========
Run table
=========

Each row is one run of the layout flow; its record names the commit. Timing
is ``func`` at the slow corner unless stated.

===  =============  ===========  ========  ========  ==========  ========  ===  =============
Run  Stage reached  Commit       WNS (ns)  TNS (ns)  Hold (ns)   Overflow  DRC  Cell area um2
===  =============  ===========  ========  ========  ==========  ========  ===  =============
01   synthesis      8da0c77      n/a       n/a       n/a         n/a       n/a  616,457
02   place (trial)  uncommitted  -0.04     -0.38     not fixed   not run   n/a  757,450
03   cts            8da0c77      +0.02     0.00      -3.77 [a]   not run   n/a  930,012
04   global route   8da0c77      -1.31     -33.62    not judged  0         n/a  930,012
05   route          eeb753d [b]  +1.86     0.00      not judged  0         0    not kept
06   eco, sign-off  124e785      +0.177    0.00      -0.365 [c]  0         [d]  991,923
===  =============  ===========  ========  ========  ==========  ========  ===  =============

Note a. Egress outputs against the forwarded clock with both corners in one
session; see the run 03 record.

Note b. RTL of commit eeb753d; see the run 05 record: the stage scripts were not yet
committed, the build was lost, and its figures are the flow's own OpenRCX
extraction.

Note c. Sign-off's worst hold over every mode and corner; setup is sign-off's
worst too. The hold misses are in the test modes and on the egress outputs,
see the run 06 record.

Note d. Sign-off's ``drc`` on the merged GDS; see the run 06 record.
