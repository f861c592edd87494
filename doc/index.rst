Thika-QM
========

Thika-QM is the cut-through queue manager of a 32-port 100GbE switch with lossless priority flow control, built in ASAP7 for 900 MHz. The specification describes the design and derives its sizes, the interface states what is seen at its ports and registers, and the notes give each unit's microarchitecture and how it is verified.

.. toctree::
   :maxdepth: 2

   spec
   interface
   design_review
   slice_counters
   slice_link
   egress
   top
   integration
   models
   verification
   signoff_checks
   revision_b0
