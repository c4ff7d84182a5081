kearsarge-dbf documents
=======================

The documents of the beamformer, in the order a new colleague would read them:

* Beamformer specification, the design, its budgets and its known limitations.
* Beamformer interface, what the ports and registers show, for verification.
* Design review, the faults found in the plan and how each is covered.
* Pin and bank plan, the pins and I/O standards with the reasons for them.
* Clock and reset plan, every clock with its PLL settings and every reset with what it clears and keeps.
* Timing budget, the eye and skew budget of each external interface and the clock domain crossings.
* Integration guide, what the board must provide, the bring-up from the host and the host's answer to each fault.
