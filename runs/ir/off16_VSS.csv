66,32,20.0,0
66,82,20.0,0
66,132,20.0,0
66,182,20.0,0
66,232,20.0,0
166,32,20.0,0
166,82,20.0,0
166,132,20.0,0
166,182,20.0,0
166,232,20.0,0
266,32,20.0,0
266,82,20.0,0
266,132,20.0,0
266,182,20.0,0
266,232,20.0,0
366,32,20.0,0
366,82,20.0,0
366,132,20.0,0
366,182,20.0,0
366,232,20.0,0
