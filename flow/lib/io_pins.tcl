# IO pin placement

# Place every pin that the design's floorplan left free
place_pins -hor_layers $flow(pin_layers_horizontal) -ver_layers $flow(pin_layers_vertical) \
  -min_distance $flow(pin_min_distance)
