OLIVINE-RM
==========

OLIVINE-RM is the hardware ring manager of the packet-engine NPU. It keeps
1,024 rings of 64-bit buffer descriptors for 256 threads, serves puts and gets
of 1 to 8 entries from two command ports at up to 16 entries per cycle, parks
threads whose gets cannot be served and wakes them when their ring reaches its
threshold. It is built in ASAP7 at 800 MHz as a strip with four placements of
the partition ``rm_part`` inside the top ``olivine_rm``.

.. toctree::
   :maxdepth: 2

   interface
   plan
   integration
   scan_chains
   design_review
   models
