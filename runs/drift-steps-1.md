# Tap moves under drift with the windowed tracking rule

## Decision criterion

The extra tap moves are taken to cost when suppressing them lowers the 1% FER crossing of ch17, ch33 and ch36 at +-20 ppm by more than 0.1 dB, and the frames lost by only one of the two rules differ at p < 0.05 (two-sided sign test) at both points that bracket 1%. Suppression is measured with a reversal dwell of 4 windows, an analysis variant of the model that refuses a reversal in the 4 windows after a move. Taps that follow the known clock offset are run as a second reference, which bounds the cost of the tracking loop as a whole but decides nothing alone. This criterion was committed before the FER runs were started.
