# Supply connection after placement

# Connect the supply pins of buffers that repair added after the grid was built
global_connect
