=============================
r09: first whole sign-off run
=============================

The first whole sign-off run, on the layout of r08 (commit 5ce04a3), failed five checks. Lines
from its report::

  FAIL  structure    3 of 6 items passed
        fail latch: 1 latches not listed under [[allow]] what = "latch": scan_lockup_0
        fail constant_output: 8 constant outputs not listed ...: ahb_hrdata[16], ahb_hrdata[19], ...
        fail unread_input: 9 unread inputs not listed ...: ahb_hburst[0], ahb_hburst[1], ...
  FAIL  electrical   18 of 19 items passed
        fail port_buffers: 57 ports meet logic with no buffer or pad between: ahb_haddr[0], ...
  FAIL  crossings    3 of 5 items passed
        fail unlisted/func: 688 crossings with no [[crossing]] entry: hresetn (asynchronous) to
        u_bus_reset_core_sync.stage2 (clk_core), rst_core_n (asynchronous) to ...
  FAIL  ir           0 of 2 items passed
        fail drop/VDD: 7.1443 % (at most 3), 50 mV at u_color_delay.u_color_1.u_macro
        fail drop/VSS: 7.7233 % (at most 3), 54.1 mV at u_line_buffer.u_line_2.u_macro
  ERROR record       0 of 1 items passed

Slack, clocks, routing, DRC, LVS, equivalence, gate-level simulation, coverage and mutants
passed. The causes and fixes:

- Structure: the lockup latch, the read-data bits that no register sets and the AHB-Lite inputs
  that the register file does not need are real and are now listed with their reasons.
- Port buffers: the layout placed no buffer at the ports. ``buffer_ports`` now follows global
  placement.
- Crossings: 430 of the 688 were rst_core_n reaching synchronously reset registers through a
  consensus term that synthesis had added to the reset synchronizers' test-mode multiplexer. The
  bypass is now built from an inverter and an AO22 of the kit (commit adac2e2), and the four
  crossing schemes (toggle synchronizers, held handshake data, the two reset pins) are listed. One
  crossing was a scan output that showed an hclk register in functional mode: every chain now
  ends on clk_core, and every scan output is gated by scan_en.
- Record: no ``runs/signoff.csv`` yet.
- IR drop: see r10.

The project's own four-state check then found chains 4 and 8 ending on data registers without
reset, whose scan outputs stayed unknown in functional mode. The scan_en gate on each scan
output cured that as well.
