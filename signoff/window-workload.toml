# Power of the sustained workload while all four channel ports stream: from
# cycle 3,446, when the last port starts its first plane-page, to cycle 50,448,
# when the first port to finish ends its last, at 0.709 ns (Plan, power
# measurement)
[power]
from_ns = 2444
to_ns = 35767
