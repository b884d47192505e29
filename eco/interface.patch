--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -402,6 +402,7 @@
 0x004       STATUS          RO      ring    [0] core domain in reset, [1] a sensor reading has arrived since ring reset
 0x010       SENSOR_CODE     RO      ring    [11:0] last code, [23:16] count of readings (wraps), 0 after ring reset
 0x014       SENSOR_CFG      RW      ring    [0] cfg_enable, [2:1] cfg_mode, [7:3] cfg_trim, reset 0
+0x018       SENSOR_PEAK     RO      ring    [11:0] largest code, [31:16] readings (saturates at 65,535), cleared by each read that answers OK (see `Sensor peak`_)
 0x100       CLUSTER_ID      RW      core    [4:0] this cluster's identifier, reset 0
 0x104       PUSH_COUNT      RO      core    completed pushes (OK local pushes of every kind, accepted remote pushes)
 0x108       POP_COUNT       RO      core    completed pops (OK pops of every kind)
@@ -440,6 +441,45 @@
 SENSOR_CODE and sets STATUS[1] at most 5 ``ring_clk`` cycles after the capturing edge. No reading is
 lost.
 
+Sensor peak
+-----------
+
+SENSOR_PEAK holds the largest code and the number of readings captured since the last read of it
+that answered OK, or since ring reset. It follows SENSOR_CODE one ``ring_clk`` cycle later: a reading
+that updates SENSOR_CODE at one edge updates SENSOR_PEAK at the next. There the new code is compared
+with [11:0] as an unsigned number and the larger is kept, and [31:16] counts the reading, up to
+65,535, where it stays. [15:12] read as 0.
+
+A read of SENSOR_PEAK that answers OK returns the value before the read and clears the register at
+the same edge. The read takes effect in cycle n + 2, where cycle n is the one in which its header is
+on ``ring_in``. The outcome of each case where events meet is:
+
+.. list-table::
+   :header-rows: 1
+   :widths: 40 60
+
+   * - Case
+     - Outcome
+   * - A reading updates SENSOR_PEAK in the cycle of a read that answers OK
+     - The read returns the value without that reading, which is the first of the new interval:
+       SENSOR_PEAK then holds its code and a count of 1. No reading is lost or returned twice.
+   * - A read of 0x018 answered BUSY or ERROR
+     - SENSOR_PEAK is unchanged, and the payload is 0 as for any failed read.
+   * - A packet for 0x018 that passes through (hop count other than 0, or a response)
+     - SENSOR_PEAK is unchanged.
+   * - A write to 0x018
+     - ERROR, as for a write to any read-only register. SENSOR_PEAK is unchanged.
+   * - ``ring_rst_n`` alone
+     - SENSOR_PEAK is 0. The first read after the reset returns the readings captured since its end,
+       or 0 if there are none.
+   * - ``rst_n`` alone
+     - SENSOR_PEAK is unchanged and goes on capturing.
+   * - More than 65,535 readings in one interval
+     - [31:16] stays at 65,535, and [11:0] still follows the largest code.
+   * - A SENSOR_CFG write
+     - SENSOR_PEAK is unchanged, so an interval can hold readings of two configurations. Software that
+       changes the configuration reads SENSOR_PEAK once to start an interval of the new one.
+
 For simulation, the sensor's model gives ``code`` = {``cfg_mode``, n[9:0]} XOR {7'b0, ``cfg_trim``},
 where n counts readings from 0 since ``cfg_enable`` rose. While ``cfg_enable`` is 0, ``code_valid``
 stays 0.
@@ -478,7 +518,7 @@
        side sees the release, within 3 ``ring_clk`` cycles of it, and OK with reset values after
        that.
    * - ``ring_rst_n`` alone
-     - Ring words in flight dropped, SENSOR_CFG, SENSOR_CODE and STATUS[1] cleared, the sensor's
+     - Ring words in flight dropped, SENSOR_CFG, SENSOR_CODE, SENSOR_PEAK and STATUS[1] cleared, the sensor's
        configuration pins 0. Queues, core ports, network links and core-domain registers run on. A
        core-domain write that was crossing is done once or not at all, and no false access occurs.
      - A request taken in cycle 0 is answered 8 cycles later. A SENSOR_CFG write in cycle 0 answers OK
