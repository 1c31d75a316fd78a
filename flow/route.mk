# Clock tree, routing, GDS and views
