===========
BUCKIE-TXEQ
===========

BUCKIE-TXEQ is the PAM3 transmit equalizer for one x32 GDDR7 port, built in
ASAP7 for 1.0625 GHz. It turns the memory controller's 640 symbols a cycle
into six-bit driver codes with pre-emphasis and crosstalk cancellation, and
adapts its coefficients by sign-sign LMS from the memory device's error
reports. Eight hardened tiles do the per-lane arithmetic, and the top level
feeds them and runs the symbol history, the accumulators, the LMS engine and
the AXI4-Lite registers.

.. toctree::
   :maxdepth: 1

   spec
   interface
   integration
   design_review
