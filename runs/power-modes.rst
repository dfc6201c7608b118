Power per mode
==============

The sign-off command's power check was run on the release build (release-1.0, commit ec75b0e) with other workloads and modes, on copies of the two configurations that differ only in their ``[power]`` table (``flow/scripts/power_mode_config.py``). The windows come from the bench's ``tap_bist`` run, in which the first ``RUN_BIST`` keeps March C- running in all eight banks from 10,176.9 to 10,978.1 ns, and the TAP shifts ``IDCODE``, ``BYPASS`` and ``BIST_RESULT`` with the core idle from 3,800 to 9,600 ns. The four runs ran one after another at three or four threads. The shift and capture estimates came from ``flow/scripts/scan_power.tcl`` on the same build.

.. code-block:: text

   make power-modes     (the four runs below; the configurations equal those that the make target writes)
   make scan-power      (15 s)

.. code-block:: text

   dsu_top-power-mbist   PASS power 4 of 4, 280 s   PASS ir 2 of 2, 618 s
                         note: activity is counted from 10180 to 10975 ns of the run's 25201.9
                         note: each dsu_bank counts with the 30.35 mW of its own run
                         power_mw=248.7   drop VDD 1.62% (11.3 mV), VSS 1.52% (10.6 mV)
   dsu_top-power-tap     PASS power 4 of 4, 304 s    power_mw=248.68
   dsu_bank-power-mbist  PASS power 3 of 3, 485 s   PASS ir 2 of 2, 569 s
                         power_mw=30.055  drop VDD 0.81% (5.66 mV), VSS 0.61% (4.25 mV)
   dsu_bank-power-idle   PASS power 3 of 3, 512 s    power_mw=29.919   (mode func, the bank has no tap mode)

A block run counts every bank at the 30.35 mW of the bank's ``func`` run, so a block figure is the spine from the block run (its power less 8 x 30.35 mW) plus eight times the bank run in the same window:

.. list-table:: Power at TT (mW)
   :header-rows: 1
   :widths: 22 16 16 16 30

   * - mode
     - spine
     - bank
     - block
     - source
   * - ``func``, ``workload_uniform``
     - 8.8
     - 30.35
     - 251.6
     - release-1.0
   * - ``mbist``, BIST window
     - 5.9
     - 30.06
     - 246.4
     - sign-off power check
   * - ``tap`` (idle), TAP window
     - 5.9
     - 29.92
     - 245.3
     - sign-off power check
   * - ``shift``, 100 MHz
     - 2.8
     - 5.03
     - 43.1
     - estimate, activity 0.5 on scan flops
   * - ``capture``, 800 MHz
     - 22.3
     - 35.72
     - 308.1
     - estimate, activity 0.5 on scan flops

Memory power hardly changes between the measured modes, because the memories' Liberty charges a fixed energy on every clock edge and each bank run adds the memories' budgets. The estimates count the memories by Liberty alone. They were first made with the sign-off command's port loads and memory views, which gave 45.7 and 329.2 mW for the block; the committed script sets the specification's port loads and drivers itself and reads the kit's memory views. Not measured: power in reset, and drop in ``tap``, ``shift`` and ``capture``.
