Liger-OLM
=========

Liger-OLM is the ordered lock manager slice (``olm_slice``) of the network
processor. It grants locks on flow state to the packet engines of one cluster
in the order in which their packets were dispatched. The block is closed on
ASAP7 at 850 MHz under the restricted cell list, with eight 256x128 SRAMs.

.. toctree::
   :maxdepth: 2

   plan
   interface
   integration
   design_review
   model_check
   verification
   releases
   release_1_1
   release_2_0
   release_2_1
   release_2_2
   release_3_0
   release_3_1
