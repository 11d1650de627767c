75,25,20.0,0
75,75,20.0,0
75,125,20.0,0
75,175,20.0,0
75,225,20.0,0
175,25,20.0,0
175,75,20.0,0
175,125,20.0,0
175,175,20.0,0
175,225,20.0,0
275,25,20.0,0
275,75,20.0,0
275,125,20.0,0
275,175,20.0,0
275,225,20.0,0
375,25,20.0,0
375,75,20.0,0
375,125,20.0,0
375,175,20.0,0
375,225,20.0,0
