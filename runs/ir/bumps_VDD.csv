25,25,20.0,0.7
25,75,20.0,0.7
25,125,20.0,0.7
25,175,20.0,0.7
25,225,20.0,0.7
125,25,20.0,0.7
125,75,20.0,0.7
125,125,20.0,0.7
125,175,20.0,0.7
125,225,20.0,0.7
225,25,20.0,0.7
225,75,20.0,0.7
225,125,20.0,0.7
225,175,20.0,0.7
225,225,20.0,0.7
325,25,20.0,0.7
325,75,20.0,0.7
325,125,20.0,0.7
325,175,20.0,0.7
325,225,20.0,0.7
425,25,20.0,0.7
425,75,20.0,0.7
425,125,20.0,0.7
425,175,20.0,0.7
425,225,20.0,0.7
