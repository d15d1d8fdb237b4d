# supply feed points at the top-level taps
