--- a/model/lullaby/system.py
+++ b/model/lullaby/system.py
@@ -50,6 +50,8 @@
 * STATUS bits 4 and 11:8 and PE_CYCLES depend on timing and are not modeled:
   read() gives STATUS with those bits 0 (STATUS_MODEL_MASK covers the rest)
   and None for PE_CYCLES.
+* STATUS bit 5 (STATUS_RES_HELD) follows the receiver's res_ready, which the
+  model does not have, so it reads 0 and lies outside STATUS_MODEL_MASK too.
 """
 
 import copy
@@ -74,6 +76,7 @@
 ADC_EN = 0x2
 CMD_START = 0x1
 CMD_HALT = 0x2
+STATUS_RES_HELD = 0x20
 STATUS_MODEL_MASK = 0xF
 
 CALIBRATION_BASE = 0x00800
