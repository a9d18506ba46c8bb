Readout hub user guide
======================

The readout hub joins twelve downstream front-end ports and one uplink port to a gigabit Ethernet event-builder port. Every port is a 500 Mb/s 8b/10b LVDS lane that carries trigger, readout and slow-control traffic as prioritized virtual channels, and the readout of all ports leaves the hub as sub-events in UDP datagrams. The prototype runs on one LFE5U-85F (speed grade 8, CABGA554).

The protocol follows "The HADES DAQ System: Trigger and Readout Board Network", section V. The chapters below fix what that paper leaves open and specify the hub as you see it from its pins, its registers and its Ethernet port.

.. toctree::
   :maxdepth: 2

   formats
   units
   overview
   core_units
   link
   phy
   latency
   rates
   trace
   sdram
   clocks_resets
   fourth_channel
   registers
   interface
   pins
   fpga
   resources
   gbe
   host
   reference_model
   testbench
   unit_tests
   design_review
