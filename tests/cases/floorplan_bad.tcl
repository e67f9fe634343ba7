set max_layer M7
