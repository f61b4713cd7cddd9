# Deliberately bad flow settings for the floorplan check
export MAX_ROUTING_LAYER := M9
