diff -ru a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -543,8 +543,16 @@
      - 0
      - Bits 3:0 running of PE 0 to 3; bit 4 the writer is storing (1 while
        ``STREAM_EN`` is set, from the sample edge that raises ``sensor_line``
-       on, and the writer is not dropping pixels); bits 11:8 words in the
-       result FIFO.
+       on, and the writer is not dropping pixels); bit 5 ``RES_HELD`` at
+       ``lullaby_top_eco2`` and ``lullaby_top_2x2_eco2``; bits 11:8 words in
+       the result FIFO. ``RES_HELD`` is set at the end of every core cycle in
+       which ``res_valid`` is high and ``res_ready`` is low, and stays set
+       until ``START`` clears the stream path in cycle n+3 after the ``CMD``
+       write, or until the core reset. The clear wins over a set in the same
+       cycle, so the next value is
+       ``~clear & (held | (res_valid & ~res_ready))``. The AXI reset alone
+       leaves it as it is. Any hold-off sets it, also one that never fills
+       the FIFO.
    * - 0x10
      - ``OVERRUN``
      - R
