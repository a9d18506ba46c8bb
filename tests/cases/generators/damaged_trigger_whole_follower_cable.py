# Writer of damaged_trigger_whole_follower_cable.json
import sys

from damaged_trigger_whole_follower import case, write

end_ns = int(sys.argv[2]) if len(sys.argv) > 2 else 460000
write(case("damaged_trigger_whole_follower_cable", 5, 700, (0x59A8, 57000), (0x59A9, 58150), end_ns,
           third=(0x59AA, 110000)), sys.argv[1])
