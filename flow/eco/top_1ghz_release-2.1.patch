# The gate that makes released_in_use from the core's release register takes the register's output
# past two of the three repeaters of its reset net. Timed flat with the eight banks, whose registers
# bring the mean clock edge before the spine's own, fill_credit missed its budget by 1.4 ps at SS in
# func, mbist and tap, on the path from the release register through that gate and the port gate.
# The bypassed repeater is left without a load.
connect _24738_ A net24200
