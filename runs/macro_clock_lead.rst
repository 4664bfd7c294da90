The macros' clock lead
======================

The specification (Macro clock offset) asks the 17 SRAM clock pins to arrive
about 50 ps before the registers' mean at the fast corner, so that skew meets
most of the macros' 50 ps hold. The layout-target check counts a lead of
50 +- 10 ps as met. At 5dc7d4e six macros missed, with leads of 32.4 to
60.6 ps.

Cause
-----

The clock-tree stage hangs each macro on two buffers of its own, a driver at a
tap net of the register tree and a buffer at the pins. It chose the tap from a
linear model of the branch (25 ps for both buffers and 0.1 ps/um of wire)
within 100 um of the pin. The branch arrivals of each macro showed three
faults:

* the model was 10 to 20 ps short, most for the merge buffer's register
  files, whose two 25 fF clock pins (rclk and wclk) load one buffer;
* within 100 um only taps arriving at 91 ps or later were offered, so every
  branch landed late;
* the pin-side buffer was placed at the pin inside the macro halo and
  legalized to the far side of the macro (9.5 um away for merge data 1),
  and later repair resized the branch buffers, so the routed arrivals drifted
  from those the stage had aimed at.

The corner was not the cause, since the lead is set and checked at the fast
corner. The tap net's added load (one BUFx8 input) moves the tap's arrival and
the registers' mean a little, so the stage now renews the mean once every
branch is hung and times again any macro that drifted beyond 3 ps.

Fixes
-----

=========  ================================================  ==========================
Commit     Change                                            Routed result (check-layout)
=========  ================================================  ==========================
5dc7d4e    linear model, reach 100 um                        6 of 17 outside, 32.4 to 60.6 ps
b3b0c2e    each candidate tap and buffer size timed at the   16 of 17 pass, merge data 0
           stage, reach 200 um, pin buffer 3 um out in the   at 40.0 ps
           keep-out strip, branches kept from later repair
f325869    each timed tap corrects the model for its macro   17 of 17 pass, 47.9 to 55.5 ps
           (measured bias); BUFx24 added to the pin-side
           sizes and a 50 ps slew aim at the pins
=========  ================================================  ==========================

The second fix found earlier taps for the merge buffer's register files,
which the fixed model had never ranked. Its first routed run met every lead
but left four pin-side buffers at 64 to 65 ps of clock slew after routing
(their 60 ps limit), since the routed branch came out up to 12 ps slower than
the placement estimate. The 50 ps aim with BUFx24 among the sizes cleared
them.

At f325869 the closing stage reports no slew, capacitance or fanout
violation, and ``make check-layout`` passes every target::

  pass: clk slow: 2095 port registers, insertion 284.1 to 304.1 ps (mean 291.7), skew 19.9 ps, at most 30
  pass: clk fast: 2095 port registers, insertion 168.1 to 181.9 ps (mean 174.7), skew 13.7 ps, at most 30
  pass: u_merge_buffer.g_data\[0\].u_data.u_macro: clock 120.3 ps, lead 54.7 ps over the registers' mean 175.0 ps, aim 50 +- 10
  pass: u_tracker.g_bank\[2\].u_bank.u_macro: clock 119.5 ps, lead 55.5 ps over the registers' mean 175.0 ps, aim 50 +- 10
  pass: u_merge_buffer.u_byte_valid.u_macro: clock 127.1 ps, lead 47.9 ps over the registers' mean 175.0 ps, aim 50 +- 10
  layout targets: all checks pass
