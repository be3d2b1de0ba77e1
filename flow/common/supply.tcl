# Supply connection of new cells

# Join the buffers and repair cells of the stage to VDD and VSS
global_connect
