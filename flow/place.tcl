# Placement wrap-up

# Put repair buffers on the supplies before the stage is checked
global_connect
