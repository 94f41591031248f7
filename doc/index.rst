Johnstone-Dir
=============

Johnstone-Dir is the coherence directory between the home agent and the CXL controller of one x16 port, for the expander's host-managed memory. It is built in ASAP7 at 850 MHz as four bank partitions, one tracker partition and a top.

.. toctree::
   :maxdepth: 2

   specification
   interface
   integration
   design_review
   verification
   protocol_models
