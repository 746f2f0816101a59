# gemv_part settings with the top's routing layer, which the floorplan check must refuse
export MAX_ROUTING_LAYER = M7
