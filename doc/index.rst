..
   ===========================================================================
   index.rst          Title page of the Brezice-MCR documents
   ===========================================================================

=============
Brezice-MCR
=============

Brezice-MCR is the multicast destination-set replicator for eight input ports
of a 64-port dragonfly router, built in ASAP7 for 1.0 GHz as eight hardened
tiles and a top level. It copies each arriving packet once for every output
port that its destination groups map to and switches the copies onto the
chip's eight 128-bit column buses.

.. toctree::
   :maxdepth: 2

   spec
   interface
   top
   tile
   protocol_model
   verification
   integration
   design_review
