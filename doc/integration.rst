Integration notes
=================

This page is for you if you place ``cal_tracker`` in the radio's chip. The ports, registers
and ring commands are in *cal_tracker interface*, and the behaviour behind them is in
*cal_tracker specification*.

Front end
---------

The reference tap must be taken after the front end's correction bank. The block then
measures the response of the uncorrected chain, and every correction word it sends is
absolute: load it in place of the chain's entry. The word is sent at most 1,024 core
cycles after the last sample of its visit, and its ``corr_time`` is the visit time plus
the configured ``apply_offset``. Choose ``apply_offset`` so that the apply time lies after
the word arrives.

Visits may be offered back to back at the dwell rate of one per 1.25 us. A visit strobe
that finds both capture slots full is dropped and counted in the ``dropped`` register.

Clocks and resets
-----------------

The three clocks are asynchronous to each other, and every crossing is synchronized inside
the block. At power-up, assert all three resets together while every clock runs, each for
at least its minimum length from the reset chapter of *cal_tracker specification*. After that each reset
may be asserted alone. A reset of the sample or core domain drops the visits in flight,
and the first correction after it comes from a visit that opens after it. A core reset
does not stop the configuration ring.

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay (ns)
     - Output delay (ns)
   * - west, ``cap_*``
     - ``clk_sample``
     - 0.10 min, 0.90 max
     -
   * - east, ``corr_*``
     - ``clk_sample``
     -
     - 0.05 min, 1.10 max
   * - north, ``ring_*``
     - ``clk_ring``
     - 0 min, 4.0 max
     - 0 min, 4.0 max

The delays count from the mean clock arrival at the block's registers, with a BUFx2 driver
and a 4 fF load at each port.

Test
----

Hold ``scan_en`` and ``test_mode`` low in functional operation. In test mode the port resets
bypass the reset synchronizers. The eight scan chains are stitched in the layout, one bit of
``scan_in`` and ``scan_out`` each: six in the core domain, one in the sample domain and one in
the ring domain. Shift runs at 100 MHz on every clock port.
