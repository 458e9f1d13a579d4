Numerology
----------

The card follows an LTE-like numerology on a 20 MHz carrier. The interface note gives the indices of symbols, subcarriers and samples, and we only derive the rates here.

================================  =====================================================
Quantity                          Value
================================  =====================================================
Subcarrier spacing                15 kHz, 2048-point symbols at 30.72 MS/s
Occupied subcarriers              1,200, in 100 resource blocks of 12
Slot                              0.5 ms, 7 symbols, 20 slots a 10 ms frame
Subcarrier vector rate            1,200 x 14,000 symbols/s = 16.8 M/s
Antenna samples                   16.8 M x 16 x 24 bits = 6,451.2 Mb/s each way
User symbols                      16.8 M x 6 = 100.8 M/s each way
Weight sets                       one per pilot slot, 100 blocks x 96 weights
================================  =====================================================

One weight set covers 100 blocks, and every subcarrier of a block uses its block's weights. The channel therefore has to stay flat over the 180 kHz of a block, and the model's block fading assumes exactly that.

A pilot symbol gives two subcarriers to each user in every block, 12 subcarriers for six users. Symbols 1 to 6 of a pilot slot and all seven symbols of other uplink slots carry data, 12 x 6 = 72 data vectors a block in a pilot slot. A downlink slot carries 12 x 7 = 84 vectors a block. The model runs its blocks in these sizes.
