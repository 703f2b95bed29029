Sambava-HCM partition port budgets
==================================

The hardened partition ``hcm_partition`` is timed on its own, four times over
at the top, against the port budgets below. Its north pins meet the station
that the top keeps in the north band right above the partition's north
centre gap, and its south pins meet the station right below the south gap.
Each pin is about 100 um of band wire from a station flop. We split every
boundary path into an outside share, which the top must meet, and an inside
share, which the partition must meet. The partition closes against these
budgets alone.


How a share is counted
----------------------

Both shares count from the mean clock arrival at the partition's registers,
through the sign-off helper (``at_mean_arrival clk``), so the partition's own
clock insertion delay belongs to neither side. In function mode the two
shares add up to the 8.51 ns period less the 0.25 ns setup uncertainty, so
the inside share of a port is 5.76 ns where its outside share is 2.5 ns.

What a registered boundary costs at the slow corner, with the 5% late derate:

* A station flop and the ``sg13g2_buf_4`` behind it, driving the band wire
  and the partition pin (about 25 fF), take 0.43 ns.
* The 100 um of wire on Metal3 or Metal5 adds about 17 fF and under 5 ps of
  its own delay, so it matters only through that load.
* A station scan flop needs 0.36 ns of setup.
* We allow 0.3 ns between the top's station clock and the partition's mean
  arrival, the spread that sign-off permits for registers on port paths.

A path into the partition therefore needs about 0.75 ns outside, and a path
out of it about 0.7 ns. We give the top 2.5 ns, so that it keeps about
1.75 ns for its own repair buffers and for station flops that do not sit
right above the gap. The partition keeps the rest, which is far more than
its registered pins use, and pays for ``res_ready``, the one input that is
not registered at the pin.

Every input is driven by an ``sg13g2_buf_4`` and every output carries 15 fF in
both modes, which stands for the band wire and the station input. All
``-min`` delays are 0 ns, so hold at the partition pins is checked as if the
station switched at the mean clock arrival.


Function mode
-------------

The inside figures were measured after placement at the slow corner, with
ideal clocks and the derates in.

==========================================  ====  =======  ======  ============  ===========================================
Ports                                       Dir   Outside  Inside  Inside used   Why
==========================================  ====  =======  ======  ============  ===========================================
``col_valid``, ``col_data``                 in    2.5      5.76    0.35          registered at the partition input register
``time_epoch``                              in    2.5      5.76    0.52          registered at the partition epoch register
``ind_u_valid``, ``ind_u_data``             in    2.5      5.76    0.42          registered in the U insert unit
``ind_v_valid``, ``ind_v_data``             in    2.5      5.76    0.72          registered in the V insert unit
``rst_n``                                   in    2.5      5.76    0.31          from the top's reset stage for the
                                                                                 partition, into its own reset stage
``col_ready``                               out   2.5      5.76    1.01          from the credit register
``ind_u_ready``, ``ind_v_ready``            out   2.5      5.76    1.19          from the clear-done register
``res_valid``, ``res_data``                 out   2.5      5.76    1.24          from the output register
``res_ready``                               in    2.5      5.76    3.75          pops the result FIFO, enables the output
                                                                                 register and steps the credit and
                                                                                 configuration logic in the same cycle
``scan_in``, ``scan_out``                   both  2.5      5.76    0.76          idle, but timed through the scan flops
==========================================  ====  =======  ======  ============  ===========================================

``res_ready`` is the only port path that stays combinational inside the
partition. Its inside share is the same 5.76 ns, and it is the port group to
watch, because its logic reaches from the south pins to the configuration
unit in the north band.


Shift mode
----------

In shift mode the clock is 40 ns. ``scan_in`` comes from the previous segment
of the top's chain, which can be a whole partition pitch away along the
north band (about 1.55 mm, buffered by the top), so we keep the 8 ns outside
share that the top gives its own scan pins. The functional ports still reach
D pins and leave from registers while the chains shift, and get the same
share.

==========================================  ====  =======  ======  ===========================================
Ports                                       Dir   Outside  Inside  Why
==========================================  ====  =======  ======  ===========================================
``scan_in``                                 in    8.0      31.75   from the previous chain segment
``scan_out``                                out   8.0      31.75   to the next chain segment
every other port but ``clk``, ``scan_en``,  both  8.0      31.75   D pins and output registers stay checked
``scan_mode``
==========================================  ====  =======  ======  ===========================================


Partition outline
-----------------

The top is a 5:1 strip of four partitions, three 30 um channels and two
17.5 um core margins, with a band of about 97 um above and below the row, so
the partition height follows from its width as 0.8 times the width less
205 um.

The width is set by the bank rows. Two ``RM_IHPSG13_2P_256x32_c2_bm_bist``
banks of 702.83 um and the 100 um pin gap between them need 1505.66 um, and a
core margin of 4.8 um (10 sites) on each side brings that to 1515.26 um. We
take 1516.8 um (3160 sites), which leaves 1.5 um for the macros to snap to
their grid. The height is then 1008.44 um, and the core holds 263 rows of
3.78 um.

=====================================  ===========================
Item                                   Value
=====================================  ===========================
Die                                    1516.8 x 1008.44 um
Core                                   4.8 to 1512.0 um across,
                                       7.56 to 1001.7 um up
Core area                              1,498,368 um2
Five macros                            535,169 um2
Synthesized cells (8,290)              175,169 um2
Cells at floorplan (11,359)            232,056 um2
Utilization at floorplan               51.2%
=====================================  ===========================

The cells at floorplan include the scan swap (14.5 um2 a flop) and one tie
cell for each tied pin. The plan's outline of 1,600 x 1,075 um was sized for
18,000 cells. The RTL synthesizes to fewer than half of that, so the bank
row, not the cell area, decides the outline, and the narrowest outline that
holds the row lands within a point of the 52% starting utilization. The
floorplan check accepts 47% to 57%.

The table is placed in the middle band against the west core edge, and not
in the middle of the band. It blocks every signal layer but Metal5, and each
lane reads the U banks above it and the V banks below it, so the lanes need
an open channel between the bank rows. That channel is 717 um wide, east of
the table and next to the centre gaps.
