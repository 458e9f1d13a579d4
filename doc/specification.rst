Specification
=============

The card computes QR-MMSE weights per resource block from uplink pilots, detects six uplink users on 16 antennas, and precodes six downlink users onto the same antennas with reciprocity correction and a global scale. This specification gives the numbers and rules that the RTL, the reference model and the testbenches share. Ports, link framing and registers are in the interface note.

.. include:: spec/numerology.rst
.. include:: spec/signal.rst
.. include:: spec/estimator.rst
.. include:: spec/qr.rst
.. include:: spec/handoff.rst
.. include:: spec/detector.rst
.. include:: spec/precoder.rst
.. include:: spec/calibration.rst
.. include:: spec/rx_links.rst
.. include:: spec/tx_links.rst
.. include:: spec/timing.rst
.. include:: spec/host.rst
.. include:: spec/faults.rst
.. include:: clocks.rst
.. include:: spec/evm.rst
