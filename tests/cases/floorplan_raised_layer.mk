# signal routing raised into the grid's layers, as a level's own settings might
export MAX_ROUTING_LAYER = M8
