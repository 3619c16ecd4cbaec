==================================
r05 and r06: routing at macro pins
==================================

r05 routed with no overflow against the real capacity (33 edges over the adjusted capacity) and
left 78 router violations, 70 of them at the color macro C2 (``u_color_delay.u_color_2``, MY,
pins on its east edge). The router dropped a VIA45 from the M5 track at x = 96.828 um, 32 nm
inside the pin edge at 96.86 um, and the via's M4 metal landed on the macro's own M4 supply
stripes 24 nm from the pins: shorts, end-of-line and spacing markers. The router's own repair
could not mend them (87 left).

r06 blocks M5 along the inner 0.1 um of every macro's pin edge in the routing stage, so that
vias to the pins land on the pins. The router then left 0 violations, with timing unchanged
(setup -4.7 ps on one end, hold +3.1 ps at FF). Decap and filler cells now go in before detailed
routing: filling after it had made 720,000 instances.
