Taveuni-MTC
===========

Taveuni-MTC is the ASAP7 tile of a memory-side processor. Its four nodelets run up to 16 RV32E threads each and move
each thread to the nodelet that owns its data, and its center holds the context switch, the overflow queue and the
configuration decoder. The core clock is 900 MHz.

.. toctree::
   :maxdepth: 2

   specification
   interface
   models
   design_review
   integration
