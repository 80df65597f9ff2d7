Perthite-ITD
============

Perthite-ITD is the instance transform decoder and cache of a ray-tracing core. It answers instance lookups from the
traversal unit on four lanes with each instance's inverse world-to-object matrix and attributes, fetches and decodes
the records that miss, and is hardened flat in ASAP7 at 1.1 GHz with eight 64x256 SRAM banks.

.. toctree::
   :maxdepth: 2

   specification
   interface
   decoder
   protocol
   integration
   design_review
