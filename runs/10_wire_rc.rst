Wire parasitics before extraction
=================================

Every stage before extraction estimates wires with ``set_wire_rc -signal -layer Metal3`` and
``-clock -layer Metal4``. Those take the technology LEF's sheet resistance and area and edge
capacitance at the layer's minimum width, 0.515 ohm/um and 0.092 fF/um on Metal3. The routed
pass then read a setup WNS of -3.762 ns on its extracted SPEF, and sign-off found slew and
capacitance misses that the repair at placement never saw.

Cause
-----

The extraction rules of the kit give the routed signal wires 0.160 fF/um on the mix of layers
that they use, 1.74 times the 0.092 fF/um that the estimate takes from Metal3, and 0.440 ohm/um,
0.85 times the LEF's resistance. The estimates before extraction therefore load every driver with
little more than half of its wire. Via resistance agrees with the LEF's 20 ohm per cut.

Method
------

``make wire-rc`` runs ``scripts/rc/fit_wire_rc.py`` in ``openroad -python``, whose interpreter has
the database module. For every routed net of the final database it walks the wire for the length
on each layer and the vias on each cut layer. From the SPEF it takes the net's total capacitance
(ground and coupling, the SPEF holds no pin capacitance) and the sum of its resistors. Capacitance
and resistance per micron on each layer, and a resistance per via on each cut layer, are then
fitted by least squares over the signal nets. The clock nets are held against the same fit. The
script writes ``flow/wire_rc.tcl`` with ``set_layer_rc`` for Metal2 to Metal5 and the four via
layers, and ``set_wire_rc -signal`` and ``-clock`` as the length-weighted mix of the layers that
each kind of net is routed on.

The data is the final database of the routed pass (``FINAL_SOURCE=routed``) and the SPEF that the
final stage extracted from it at the rules' nominal corner. All 46,795 nets of the SPEF match a
routed net of the database, 45,199 signal and 1,596 clock. The wire walked is 2,500,668 um in all,
which is the detailed router's own figure. No signal wire runs on Metal1, so Metal1 is left out
of the fit.

The fit refuses its input when a file is missing, when the SPEF has no units, name map or net
section, when fewer than 2,000 signal nets match, and when a layer has too little wire or a fitted
value is not positive. It was seen to fail on each of these inputs, and to leave the previous
``flow/wire_rc.tcl`` in place:

.. list-table::
   :header-rows: 1

   * - Input
     - Result
   * - SPEF missing
     - ``fit_wire_rc: .../missing.spef not found``
   * - database missing
     - ``fit_wire_rc: .../missing.odb not found``
   * - SPEF cut before the first net
     - ``fit_wire_rc: ...: no *D_NET section``
   * - SPEF cut after 500 nets
     - ``fit_wire_rc: 500 signal nets matched between database and SPEF, at least 2000 needed``
   * - SPEF without its name map
     - ``fit_wire_rc: ...: no *NAME_MAP section``

Fit
---

.. list-table::
   :header-rows: 1

   * - Layer
     - Signal wire (um)
     - Share
     - Fitted C (fF/um)
     - LEF C (fF/um)
     - Fitted R (ohm/um)
     - LEF R (ohm/um)
   * - Metal2
     - 755,244
     - 33.1%
     - 0.1582
     - 0.0930
     - 0.440
     - 0.515
   * - Metal3
     - 1,097,669
     - 48.0%
     - 0.1656
     - 0.0920
     - 0.441
     - 0.515
   * - Metal4
     - 175,632
     - 7.7%
     - 0.1334
     - 0.0918
     - 0.437
     - 0.515
   * - Metal5
     - 256,177
     - 11.2%
     - 0.1598
     - 0.0888
     - 0.440
     - 0.515

.. list-table::
   :header-rows: 1

   * - Cut layer
     - Vias on signal nets
     - Fitted R (ohm)
     - LEF R (ohm)
   * - Via1
     - 144,567
     - 20.07
     - 20.00
   * - Via2
     - 152,687
     - 20.09
     - 20.00
   * - Via3
     - 11,213
     - 20.08
     - 20.00
   * - Via4
     - 3,252
     - 20.06
     - 20.00

The written mixes are 0.440 ohm/um and 0.1600 fF/um for signal nets and 0.440 ohm/um and
0.1611 fF/um for clock nets, whose wire lies 54% on Metal3 and 35% on Metal2. The fit's residuals
per net, over nets of 50 um or more, are:

.. list-table::
   :header-rows: 1

   * - Nets
     - Count
     - C median error
     - C 90th percentile
     - Fitted sum of C
     - R median error
     - R 90th percentile
   * - signal
     - 9,444
     - 9.5%
     - 22.5%
     - 97.1% of extracted
     - 0.1%
     - 0.3%
   * - clock
     - 1,127
     - 9.4%
     - 27.8%
     - 102.5% of extracted
     - 0.1%
     - 0.4%

The scatter in capacitance is coupling to neighbours, which depends on local wire density and is
not a function of length. A capacitance per via was tried as an added term and moved the median
only to 8.3%, so the fit keeps to the layers. Resistance is exact up to the extractor's segment
merging.

Over nets of 50 um or more the vias add 1.56 ohm/um on average, 3.5 times the wire's own
resistance, and most of them are the Via1 and Via2 stacks at the pins. ``set_wire_rc`` has no term
for them, so the placement estimate leaves them out. Their effect on delay was not measured.

Effect on the same database
---------------------------

One OpenROAD session loaded the final database with the slow and fast corners as
``flow/corners.tcl`` does, the implementation constraints, propagated clocks and the 5% derates,
and compared (a) the extracted SPEF, (b) ``estimate_parasitics -placement`` after
``set_estimate_rc`` with the LEF values, and (c) the same after sourcing ``flow/wire_rc.tcl``. No
flow stage was changed. Columns (b) and (c) are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - (a) extracted
     - (b) LEF estimate
     - (c) fitted estimate
   * - setup WNS, slow (ns)
     - -3.762
     - -0.021
     - -2.237
   * - setup TNS, slow (ns)
     - -619.3
     - -0.1
     - -296.5
   * - hold WNS, fast (ns)
     - -0.149
     - +0.050
     - -0.028
   * - pins over the slew limit
     - 203
     - 0
     - 128
   * - pins over the capacitance limit
     - 31
     - 0
     - 18
   * - wire capacitance of all nets (pF)
     - 412.85
     - 212.15
     - 369.11

The extracted figures repeat the routed pass's own (-3.762 ns, TNS -619.266 ns). The pin counts
are this session's in the functional mode, and which corners they cover was not separated. Sign-off of the routed pass counted
247 and 54 with its own settings.

The 20 nets of largest extracted capacitance, with their routed length and wire capacitance in pF.
The last column applies the fitted values to the routed wires of the database:

.. list-table::
   :header-rows: 1

   * - Net
     - Routed (um)
     - (a) extracted
     - (b) LEF estimate
     - (c) fitted estimate
     - Fit on routed wires
   * - ``test_mode``
     - 5,490
     - 0.778
     - 0.423
     - 0.736
     - 0.852
   * - ``net1719``
     - 3,816
     - 0.577
     - 0.277
     - 0.482
     - 0.601
   * - ``net4657``
     - 3,080
     - 0.511
     - 0.143
     - 0.249
     - 0.487
   * - ``net3500``
     - 3,350
     - 0.443
     - 0.132
     - 0.229
     - 0.530
   * - ``net4729``
     - 3,305
     - 0.421
     - 0.231
     - 0.402
     - 0.533
   * - ``scan_out[2]``
     - 2,713
     - 0.411
     - 0.160
     - 0.278
     - 0.439
   * - ``fir_prof_wdata[1]``
     - 2,405
     - 0.408
     - 0.067
     - 0.116
     - 0.384
   * - ``scan_in[7]``
     - 2,815
     - 0.386
     - 0.208
     - 0.362
     - 0.455
   * - ``net4653``
     - 2,080
     - 0.337
     - 0.141
     - 0.246
     - 0.329
   * - ``mbist_misr_clear``
     - 2,254
     - 0.333
     - 0.187
     - 0.325
     - 0.356
   * - ``clknet_3_2_0_gclk_root_regs``
     - 1,893
     - 0.328
     - 0.107
     - 0.186
     - 0.293
   * - ``net4672``
     - 2,229
     - 0.321
     - 0.156
     - 0.271
     - 0.342
   * - ``net4871``
     - 1,866
     - 0.320
     - 0.115
     - 0.200
     - 0.299
   * - ``net1665``
     - 2,090
     - 0.318
     - 0.085
     - 0.147
     - 0.335
   * - ``net1137``
     - 1,982
     - 0.313
     - 0.155
     - 0.270
     - 0.318
   * - ``clknet_3_1_0_gclk_root_regs``
     - 1,869
     - 0.311
     - 0.083
     - 0.145
     - 0.296
   * - ``u_tap.data_shift[109]``
     - 2,073
     - 0.304
     - 0.121
     - 0.210
     - 0.332
   * - ``_01680_``
     - 1,933
     - 0.302
     - 0.095
     - 0.166
     - 0.308
   * - ``net124``
     - 1,490
     - 0.297
     - 0.137
     - 0.238
     - 0.243
   * - ``cap_length[1]``
     - 1,314
     - 0.291
     - 0.120
     - 0.209
     - 0.211
   * - sum
     -
     - 7.708
     - 3.142
     - 5.465
     - 7.940

The fitted values close 2.22 ns of the 3.74 ns gap in setup WNS and about half of the gap in TNS,
and bring the wire capacitance of the design to 89% of the extracted figure. The rest is wire
length, not capacitance per micron. The placement estimate's Steiner trees hold about 2.31 million
um of wire (369 pF at 0.160 fF/um) against the 2.50 million um routed, and on the largest nets the routed wire goes around the SRAM
strips: ``fir_prof_wdata[1]`` is routed over 2,405 um where the estimate has about 720 um. Applied
to the routed wires, the fit gives these 20 nets 7.94 pF against the extracted 7.71 pF.

The worst setup paths still differ. With the fitted estimate it ends at the ``u_mag_a`` macro from
``u_control.own_mag_search[0]`` (-2.237 ns); with the SPEF it is the BIST path into
``u_memories.u_prof_a.bist_read_first`` of the routed pass (-3.762 ns).

Note that ``set_wire_rc -layer`` takes the values that ``set_layer_rc`` last gave the layer. Once
``flow/wire_rc.tcl`` has been sourced, a later ``set_estimate_rc`` uses the fitted Metal3 and
Metal4 values and not the LEF's. In the same session that gave 379.11 pF of wire and a setup WNS
of -2.461 ns (an estimate). The file's own ``set_wire_rc`` lines are meant to replace the two in
``set_estimate_rc``.

Not checked
-----------

The flow stages were not run with the fitted values, so their effect on repair at placement and on
the clock tree is not known. The clock insertion delay under each set of parasitics was not
measured. The extraction rules have one corner, which both timing corners read, as in the final
stage. ``estimate_parasitics -global_routing``, which uses the ``set_layer_rc`` values, was not
run. The via resistance left out of ``set_wire_rc`` was not judged for its delay.
