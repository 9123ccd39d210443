Ingress cluster
===============

The ingress cluster of an InfiniBand router takes eight HDR ports, aligns
their lanes, checks and rewrites every packet, looks up the next hop in a
shared cuckoo hash table and buffers the packet for the egress crossbar.

.. toctree::
   :maxdepth: 1

   specification
   interface
   route_insertion
   floorplan
   partition
   integration
   design_review
   release
