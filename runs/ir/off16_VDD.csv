16,32,20.0,0.7
16,82,20.0,0.7
16,132,20.0,0.7
16,182,20.0,0.7
16,232,20.0,0.7
116,32,20.0,0.7
116,82,20.0,0.7
116,132,20.0,0.7
116,182,20.0,0.7
116,232,20.0,0.7
216,32,20.0,0.7
216,82,20.0,0.7
216,132,20.0,0.7
216,182,20.0,0.7
216,232,20.0,0.7
316,32,20.0,0.7
316,82,20.0,0.7
316,132,20.0,0.7
316,182,20.0,0.7
316,232,20.0,0.7
416,32,20.0,0.7
416,82,20.0,0.7
416,132,20.0,0.7
416,182,20.0,0.7
416,232,20.0,0.7
