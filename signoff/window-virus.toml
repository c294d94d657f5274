# Power of the virus over its 20,000 saturated cycles, between the bench's
# own figures (Plan, power measurement)
[power]
from_ns = "virus_start_ns"
to_ns = "virus_end_ns"
