# M9 lies above the layers that the floorplan allows for signals
export MAX_ROUTING_LAYER = M9
