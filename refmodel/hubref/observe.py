# Observation log from a model run

from .constants import TYPE_NAMES, TRIGGER, HDR
from .subevent import build_frame


def observation_lines(run, recorder):
    lines = []
    for (port, channel), log in recorder.rx_log.items():
        for time, ptype, payload in log:
            lines.append((time, "%d %d rx %d %s %016x" % (time, port, channel, TYPE_NAMES[ptype], payload)))
            if channel == TRIGGER and ptype == HDR and port != 0:
                lines.append((time, "%d %d trig_last %d" % (time, port, payload & 0xFFFF)))
    for number, time in run.uplink_trigger_slots().items():
        lines.append((time, "%d 0 trig_first %d" % (time, number)))
    for port in range(1, 13):
        for number, time in run.reply_slots(port).items():
            lines.append((time, "%d %d reply_first %d" % (time, port, number)))
    for index, (time, data, _) in enumerate(recorder.datagrams):
        lines.append((time, "%d gbe udp %s" % (time, data.hex())))
        frame = build_frame(run.scenario.settings, data, index)
        lines.append((time, "%d gbe frame %s" % (time, frame.hex())))
    for time, transfer in run.host.log + run.host.readback_log:
        for ptype, payload in transfer:
            lines.append((time, "%d host rx %s %016x" % (time, TYPE_NAMES[ptype], payload)))
    for time, port, state in recorder.links:
        lines.append((time, "%d %d link %s" % (time, port, state)))
    lines.sort(key=lambda item: item[0])
    return [text for _, text in lines]
