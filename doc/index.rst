.. ============================================================================
.. index.rst : kangra-hds documents
.. ============================================================================

====================
kangra-hds Documents
====================

kangra-hds is the receive header-data split engine of one 400GbE NIC port.
The specification describes the design, its floorplan and its clocking. The
interface specification gives what is seen at every port and register, and the
integration notes give what the chip must provide. The design review lists the
faults found in the plan and the runs that cover them, and the protocol models
record the model checks of the message protocol.

.. toctree::
   :maxdepth: 1

   specification
   interface
   integration
   design_review
   protocol_models
