# Release 1.1's layout, on which release 1.2 is a metal-only change. The base
# is rebuilt by the unchanged flow at this thread count, and its GDS must have
# this SHA-256 before the change is applied.
gds_sha256 = fd69ec71214e2058804b2e49ff101b1e857eb6e803c13a11138397abd6cd66c1
threads = 8
