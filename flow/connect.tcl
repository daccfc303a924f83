# cells added by placement and repair join the supplies by the stored global connections
global_connect
