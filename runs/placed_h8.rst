Placement at 8 hypotheses
=========================

The design at HYPOTHESES 8 (commit 94f6974) was placed on the designed
floorplan with the manufacturability rules applied: 141 reserved M7 track
groups blocked, one site of padding each side of every combinational cell with
five or more signal pins, and scan flip-flops swapped in after the floorplan.

The outline came from 52% starting utilization: core 327.0 by 88.6 um
(28,961 um²), die 329.2 by 90.7 um, aspect 3.69 on the core. The height is
set by the 84 um profile macros with the north channel above them.

::

   cells 52051 (flops 13103, scan 13099), macros 9, taps 3969
   flavors LVT 5545 RVT 42771 SLVT 3735, SLVT share 7.2%
   utilization 52.5% with padding (14707 um2 of cells and macros, 505 um2 padding, 28961 um2 core)
   setup wns 17.1 ps, tns 0.0 ps

==============  ========  ========
unit            WNS (ps)  failing
==============  ========  ========
u_smem_fifo     155.5     0
u_sample_dist   142.3     0
u_cmd_if        171.8     0
u_seq           223.7     0
u_res_if        157.0     0
u_step1         17.1      0
u_step2         27.4      0
u_step3         45.0      0
==============  ========  ========

The worst path runs in step 1 from the matched filter's correlation register
into the energy squarer (``u_psc_mf.correlation_i`` to
``u_psc_energy.magnitude``), 840.9 ps of arrival. This is within the
specification's goal for the placed stage (no worse than about -46 ps), with
no RTL change needed.

Not checked in this run: hold, the clock tree, routing and the shift mode.
Slack rests on typical-only SRAM views derated by 10%, so it is an estimate.
