Longan-BPD
==========

Longan-BPD is a four-engine soft-syndrome belief-propagation decoder for two
[[144,12,12]] bivariate-bicycle code blocks, built in ASAP7 at 1.0 GHz. It
takes one round of 288 soft syndrome measurements every 1.0 us and sends
Pauli-frame updates to the sequencer.

.. toctree::
   :maxdepth: 2

   specification
   interface
   integration
   design_review
