# Release 1.4: STATUS bit 5 RES_HELD, applied in this order
res_held_rtl.patch
res_held_doc.patch
res_held_bench.patch
res_held_model.patch
