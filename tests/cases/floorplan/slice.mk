# settings of the hand-written slice
MACRO_HALO = 1
PIN_CHANNEL = 2
SIGNAL_LAYERS = M2-M6
