# Final revision only

# The final revision must fit the chip in place of the base revision, so its routed pins, their
# order along each edge, and its die and core are held to the base's routed database. The base's
# floorplan would only repeat the DEF that the final revision was started from.
[frozen]
start = "build/flow/base/results/ihp-sg13g2/mirror_buffer/base/6_final.odb"
keep = ["pins", "pin_order", "outline"]
