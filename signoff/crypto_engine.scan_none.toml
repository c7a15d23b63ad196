# Crypto engine before stitching

# Open scan pins
[[allow]]
what = "undriven"
names = ["*.SCD", "*.SCE"]
reason = "the start has its flops swapped for scan flops at floorplan and no chain yet, so every scan data and scan enable pin stays open until a stitcher connects it"

# Unstitched scan outputs
[[allow]]
what = "constant_output"
names = ["scan_out"]
reason = "with no chain, the compactor reads the chain ports of the RTL, which are tied low until stitching rewires them, so scan_out is constant at 0"
