# boonville-daq readout hub

A pre-silicon prototype of the detector readout hub chip on one LFE5U-85F (speed grade 8, CABGA554). The hub joins twelve downstream front-end ports and one uplink, each a 500 Mb/s 8b/10b LVDS lane with three prioritized virtual channels, to a gigabit Ethernet port that carries sub-events as UDP.

The design is written as chip RTL in `rtl/core` and mapped onto the device by `rtl/fpga`. The user guide is in `doc/`.

## Build and test

```
make ci
```

## Status

Work in progress.
