# Receive spine row copies
# plane_rx registers every beat twice, once beside each partition row. The
# copies are equal, so synthesis would merge them into one register that has
# to reach both rows. Marking their flip-flops keeps them apart.
yosys proc
yosys setattr -set keep 1 {*plane_rx*/w:north_*} {*plane_rx*/w:south_*} %u %ci1 {*plane_rx*/t:$*dff} %i

# Partition reset stages
# The four retiming registers are equal too, and each must stay beside its own
# partition.
yosys setattr -set keep 1 sar_slice/w:port_reset_stage %ci1 sar_slice/t:$*dff %i
