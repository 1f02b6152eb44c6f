# Supply connections

# Join the supply pins of the buffers that placement repair added, so that no cell is left unpowered.
global_connect
