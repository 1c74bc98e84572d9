# SRAM power in shift: every macro is disabled and draws its idle power.
[power]
macro_mw.fakeram7_64x256 = 0.2
macro_mw.fakeram7_256x32 = 0.2
macro_mw.fakeram7_2048x39 = 0.2
