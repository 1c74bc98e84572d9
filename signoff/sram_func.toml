# SRAM power in func: root and direct tables read every cycle, and a leaf
# bank read one cycle in seven (3.0 mW) and idle the other six (0.2 mW).
[power]
macro_mw.fakeram7_64x256 = 2.0
macro_mw.fakeram7_256x32 = 0.8
macro_mw.fakeram7_2048x39 = 0.6
