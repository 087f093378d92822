# Written by scripts/bump_sources.py from the top's final DEF: points every 2 um
# along the M9 strap under each 20 um bump, bumps 50 um apart
# VDD: 26 bumps, 754 points
power.sources.VDD = [["M9", 37.5, 27], ["M9", 37.5, 29], ["M9", 37.5, 31], ["M9", 37.5, 33], ["M9", 37.5, 35], ["M9", 37.5, 37], ["M9", 37.5, 39], ["M9", 37.5, 41], ["M9", 37.5, 43], ["M9", 27.5, 29], ["M9", 27.5, 31], ["M9", 27.5, 33], ["M9", 27.5, 35], ["M9", 27.5, 37], ["M9", 27.5, 39], ["M9", 27.5, 41], ["M9", 45, 35], ["M9", 35, 25], ["M9", 35, 27], ["M9", 35, 29], ["M9", 35, 31], ["M9", 35, 33], ["M9", 35, 35], ["M9", 35, 37], ["M9", 35, 39], ["M9", 35, 41], ["M9", 35, 43], ["M9", 35, 45], ["M9", 25, 35], ["M9", 87.5, 27], ["M9", 87.5, 29], ["M9", 87.5, 31], ["M9", 87.5, 33], ["M9", 87.5, 35], ["M9", 87.5, 37], ["M9", 87.5, 39], ["M9", 87.5, 41], ["M9", 87.5, 43], ["M9", 77.5, 29], ["M9", 77.5, 31], ["M9", 77.5, 33], ["M9", 77.5, 35], ["M9", 77.5, 37], ["M9", 77.5, 39], ["M9", 77.5, 41], ["M9", 95, 35], ["M9", 85, 25], ["M9", 85, 27], ["M9", 85, 29], ["M9", 85, 31], ["M9", 85, 33], ["M9", 85, 35], ["M9", 85, 37], ["M9", 85, 39], ["M9", 85, 41], ["M9", 85, 43], ["M9", 85, 45], ["M9", 75, 35], ["M9", 137.5, 27], ["M9", 137.5, 29], ["M9", 137.5, 31], ["M9", 137.5, 33], ["M9", 137.5, 35], ["M9", 137.5, 37], ["M9", 137.5, 39], ["M9", 137.5, 41], ["M9", 137.5, 43], ["M9", 127.5, 29], ["M9", 127.5, 31], ["M9", 127.5, 33], ["M9", 127.5, 35], ["M9", 127.5, 37], ["M9", 127.5, 39], ["M9", 127.5, 41], ["M9", 145, 35], ["M9", 135, 25], ["M9", 135, 27], ["M9", 135, 29], ["M9", 135, 31], ["M9", 135, 33], ["M9", 135, 35], ["M9", 135, 37], ["M9", 135, 39], ["M9", 135, 41], ["M9", 135, 43], ["M9", 135, 45], ["M9", 125, 35], ["M9", 187.5, 27], ["M9", 187.5, 29], ["M9", 187.5, 31], ["M9", 187.5, 33], ["M9", 187.5, 35], ["M9", 187.5, 37], ["M9", 187.5, 39], ["M9", 187.5, 41], ["M9", 187.5, 43], ["M9", 177.5, 29], ["M9", 177.5, 31], ["M9", 177.5, 33], ["M9", 177.5, 35], ["M9", 177.5, 37], ["M9", 177.5, 39], ["M9", 177.5, 41], ["M9", 195, 35], ["M9", 185, 25], ["M9", 185, 27], ["M9", 185, 29], ["M9", 185, 31], ["M9", 185, 33], ["M9", 185, 35], ["M9", 185, 37], ["M9", 185, 39], ["M9", 185, 41], ["M9", 185, 43], ["M9", 185, 45], ["M9", 175, 35], ["M9", 237.5, 27], ["M9", 237.5, 29], ["M9", 237.5, 31], ["M9", 237.5, 33], ["M9", 237.5, 35], ["M9", 237.5, 37], ["M9", 237.5, 39], ["M9", 237.5, 41], ["M9", 237.5, 43], ["M9", 227.5, 29], ["M9", 227.5, 31], ["M9", 227.5, 33], ["M9", 227.5, 35], ["M9", 227.5, 37], ["M9", 227.5, 39], ["M9", 227.5, 41], ["M9", 245, 35], ["M9", 235, 25], ["M9", 235, 27], ["M9", 235, 29], ["M9", 235, 31], ["M9", 235, 33], ["M9", 235, 35], ["M9", 235, 37], ["M9", 235, 39], ["M9", 235, 41], ["M9", 235, 43], ["M9", 235, 45], ["M9", 225, 35], ["M9", 287.5, 27], ["M9", 287.5, 29], ["M9", 287.5, 31], ["M9", 287.5, 33], ["M9", 287.5, 35], ["M9", 287.5, 37], ["M9", 287.5, 39], ["M9", 287.5, 41], ["M9", 287.5, 43], ["M9", 277.5, 29], ["M9", 277.5, 31], ["M9", 277.5, 33], ["M9", 277.5, 35], ["M9", 277.5, 37], ["M9", 277.5, 39], ["M9", 277.5, 41], ["M9", 295, 35], ["M9", 285, 25], ["M9", 285, 27], ["M9", 285, 29], ["M9", 285, 31], ["M9", 285, 33], ["M9", 285, 35], ["M9", 285, 37], ["M9", 285, 39], ["M9", 285, 41], ["M9", 285, 43], ["M9", 285, 45], ["M9", 275, 35], ["M9", 337.5, 27], ["M9", 337.5, 29], ["M9", 337.5, 31], ["M9", 337.5, 33], ["M9", 337.5, 35], ["M9", 337.5, 37], ["M9", 337.5, 39], ["M9", 337.5, 41], ["M9", 337.5, 43], ["M9", 327.5, 29], ["M9", 327.5, 31], ["M9", 327.5, 33], ["M9", 327.5, 35], ["M9", 327.5, 37], ["M9", 327.5, 39], ["M9", 327.5, 41], ["M9", 345, 35], ["M9", 335, 25], ["M9", 335, 27], ["M9", 335, 29], ["M9", 335, 31], ["M9", 335, 33], ["M9", 335, 35], ["M9", 335, 37], ["M9", 335, 39], ["M9", 335, 41], ["M9", 335, 43], ["M9", 335, 45], ["M9", 325, 35], ["M9", 387.5, 27], ["M9", 387.5, 29], ["M9", 387.5, 31], ["M9", 387.5, 33], ["M9", 387.5, 35], ["M9", 387.5, 37], ["M9", 387.5, 39], ["M9", 387.5, 41], ["M9", 387.5, 43], ["M9", 377.5, 29], ["M9", 377.5, 31], ["M9", 377.5, 33], ["M9", 377.5, 35], ["M9", 377.5, 37], ["M9", 377.5, 39], ["M9", 377.5, 41], ["M9", 395, 35], ["M9", 385, 25], ["M9", 385, 27], ["M9", 385, 29], ["M9", 385, 31], ["M9", 385, 33], ["M9", 385, 35], ["M9", 385, 37], ["M9", 385, 39], ["M9", 385, 41], ["M9", 385, 43], ["M9", 385, 45], ["M9", 375, 35], ["M9", 437.5, 27], ["M9", 437.5, 29], ["M9", 437.5, 31], ["M9", 437.5, 33], ["M9", 437.5, 35], ["M9", 437.5, 37], ["M9", 437.5, 39], ["M9", 437.5, 41], ["M9", 437.5, 43], ["M9", 427.5, 29], ["M9", 427.5, 31], ["M9", 427.5, 33], ["M9", 427.5, 35], ["M9", 427.5, 37], ["M9", 427.5, 39], ["M9", 427.5, 41], ["M9", 445, 35], ["M9", 435, 25], ["M9", 435, 27], ["M9", 435, 29], ["M9", 435, 31], ["M9", 435, 33], ["M9", 435, 35], ["M9", 435, 37], ["M9", 435, 39], ["M9", 435, 41], ["M9", 435, 43], ["M9", 435, 45], ["M9", 425, 35], ["M9", 487.5, 27], ["M9", 487.5, 29], ["M9", 487.5, 31], ["M9", 487.5, 33], ["M9", 487.5, 35], ["M9", 487.5, 37], ["M9", 487.5, 39], ["M9", 487.5, 41], ["M9", 487.5, 43], ["M9", 477.5, 29], ["M9", 477.5, 31], ["M9", 477.5, 33], ["M9", 477.5, 35], ["M9", 477.5, 37], ["M9", 477.5, 39], ["M9", 477.5, 41], ["M9", 495, 35], ["M9", 485, 25], ["M9", 485, 27], ["M9", 485, 29], ["M9", 485, 31], ["M9", 485, 33], ["M9", 485, 35], ["M9", 485, 37], ["M9", 485, 39], ["M9", 485, 41], ["M9", 485, 43], ["M9", 485, 45], ["M9", 475, 35], ["M9", 537.5, 27], ["M9", 537.5, 29], ["M9", 537.5, 31], ["M9", 537.5, 33], ["M9", 537.5, 35], ["M9", 537.5, 37], ["M9", 537.5, 39], ["M9", 537.5, 41], ["M9", 537.5, 43], ["M9", 527.5, 29], ["M9", 527.5, 31], ["M9", 527.5, 33], ["M9", 527.5, 35], ["M9", 527.5, 37], ["M9", 527.5, 39], ["M9", 527.5, 41], ["M9", 545, 35], ["M9", 535, 25], ["M9", 535, 27], ["M9", 535, 29], ["M9", 535, 31], ["M9", 535, 33], ["M9", 535, 35], ["M9", 535, 37], ["M9", 535, 39], ["M9", 535, 41], ["M9", 535, 43], ["M9", 535, 45], ["M9", 525, 35], ["M9", 587.5, 27], ["M9", 587.5, 29], ["M9", 587.5, 31], ["M9", 587.5, 33], ["M9", 587.5, 35], ["M9", 587.5, 37], ["M9", 587.5, 39], ["M9", 587.5, 41], ["M9", 587.5, 43], ["M9", 577.5, 29], ["M9", 577.5, 31], ["M9", 577.5, 33], ["M9", 577.5, 35], ["M9", 577.5, 37], ["M9", 577.5, 39], ["M9", 577.5, 41], ["M9", 595, 35], ["M9", 585, 25], ["M9", 585, 27], ["M9", 585, 29], ["M9", 585, 31], ["M9", 585, 33], ["M9", 585, 35], ["M9", 585, 37], ["M9", 585, 39], ["M9", 585, 41], ["M9", 585, 43], ["M9", 585, 45], ["M9", 575, 35], ["M9", 637.5, 27], ["M9", 637.5, 29], ["M9", 637.5, 31], ["M9", 637.5, 33], ["M9", 637.5, 35], ["M9", 637.5, 37], ["M9", 637.5, 39], ["M9", 637.5, 41], ["M9", 637.5, 43], ["M9", 627.5, 29], ["M9", 627.5, 31], ["M9", 627.5, 33], ["M9", 627.5, 35], ["M9", 627.5, 37], ["M9", 627.5, 39], ["M9", 627.5, 41], ["M9", 645, 35], ["M9", 635, 25], ["M9", 635, 27], ["M9", 635, 29], ["M9", 635, 31], ["M9", 635, 33], ["M9", 635, 35], ["M9", 635, 37], ["M9", 635, 39], ["M9", 635, 41], ["M9", 635, 43], ["M9", 635, 45], ["M9", 625, 35], ["M9", 37.5, 77], ["M9", 37.5, 79], ["M9", 37.5, 81], ["M9", 37.5, 83], ["M9", 37.5, 85], ["M9", 37.5, 87], ["M9", 37.5, 89], ["M9", 37.5, 91], ["M9", 37.5, 93], ["M9", 27.5, 79], ["M9", 27.5, 81], ["M9", 27.5, 83], ["M9", 27.5, 85], ["M9", 27.5, 87], ["M9", 27.5, 89], ["M9", 27.5, 91], ["M9", 45, 85], ["M9", 35, 75], ["M9", 35, 77], ["M9", 35, 79], ["M9", 35, 81], ["M9", 35, 83], ["M9", 35, 85], ["M9", 35, 87], ["M9", 35, 89], ["M9", 35, 91], ["M9", 35, 93], ["M9", 35, 95], ["M9", 25, 85], ["M9", 87.5, 77], ["M9", 87.5, 79], ["M9", 87.5, 81], ["M9", 87.5, 83], ["M9", 87.5, 85], ["M9", 87.5, 87], ["M9", 87.5, 89], ["M9", 87.5, 91], ["M9", 87.5, 93], ["M9", 77.5, 79], ["M9", 77.5, 81], ["M9", 77.5, 83], ["M9", 77.5, 85], ["M9", 77.5, 87], ["M9", 77.5, 89], ["M9", 77.5, 91], ["M9", 95, 85], ["M9", 85, 75], ["M9", 85, 77], ["M9", 85, 79], ["M9", 85, 81], ["M9", 85, 83], ["M9", 85, 85], ["M9", 85, 87], ["M9", 85, 89], ["M9", 85, 91], ["M9", 85, 93], ["M9", 85, 95], ["M9", 75, 85], ["M9", 137.5, 77], ["M9", 137.5, 79], ["M9", 137.5, 81], ["M9", 137.5, 83], ["M9", 137.5, 85], ["M9", 137.5, 87], ["M9", 137.5, 89], ["M9", 137.5, 91], ["M9", 137.5, 93], ["M9", 127.5, 79], ["M9", 127.5, 81], ["M9", 127.5, 83], ["M9", 127.5, 85], ["M9", 127.5, 87], ["M9", 127.5, 89], ["M9", 127.5, 91], ["M9", 145, 85], ["M9", 135, 75], ["M9", 135, 77], ["M9", 135, 79], ["M9", 135, 81], ["M9", 135, 83], ["M9", 135, 85], ["M9", 135, 87], ["M9", 135, 89], ["M9", 135, 91], ["M9", 135, 93], ["M9", 135, 95], ["M9", 125, 85], ["M9", 187.5, 77], ["M9", 187.5, 79], ["M9", 187.5, 81], ["M9", 187.5, 83], ["M9", 187.5, 85], ["M9", 187.5, 87], ["M9", 187.5, 89], ["M9", 187.5, 91], ["M9", 187.5, 93], ["M9", 177.5, 79], ["M9", 177.5, 81], ["M9", 177.5, 83], ["M9", 177.5, 85], ["M9", 177.5, 87], ["M9", 177.5, 89], ["M9", 177.5, 91], ["M9", 195, 85], ["M9", 185, 75], ["M9", 185, 77], ["M9", 185, 79], ["M9", 185, 81], ["M9", 185, 83], ["M9", 185, 85], ["M9", 185, 87], ["M9", 185, 89], ["M9", 185, 91], ["M9", 185, 93], ["M9", 185, 95], ["M9", 175, 85], ["M9", 237.5, 77], ["M9", 237.5, 79], ["M9", 237.5, 81], ["M9", 237.5, 83], ["M9", 237.5, 85], ["M9", 237.5, 87], ["M9", 237.5, 89], ["M9", 237.5, 91], ["M9", 237.5, 93], ["M9", 227.5, 79], ["M9", 227.5, 81], ["M9", 227.5, 83], ["M9", 227.5, 85], ["M9", 227.5, 87], ["M9", 227.5, 89], ["M9", 227.5, 91], ["M9", 245, 85], ["M9", 235, 75], ["M9", 235, 77], ["M9", 235, 79], ["M9", 235, 81], ["M9", 235, 83], ["M9", 235, 85], ["M9", 235, 87], ["M9", 235, 89], ["M9", 235, 91], ["M9", 235, 93], ["M9", 235, 95], ["M9", 225, 85], ["M9", 287.5, 77], ["M9", 287.5, 79], ["M9", 287.5, 81], ["M9", 287.5, 83], ["M9", 287.5, 85], ["M9", 287.5, 87], ["M9", 287.5, 89], ["M9", 287.5, 91], ["M9", 287.5, 93], ["M9", 277.5, 79], ["M9", 277.5, 81], ["M9", 277.5, 83], ["M9", 277.5, 85], ["M9", 277.5, 87], ["M9", 277.5, 89], ["M9", 277.5, 91], ["M9", 295, 85], ["M9", 285, 75], ["M9", 285, 77], ["M9", 285, 79], ["M9", 285, 81], ["M9", 285, 83], ["M9", 285, 85], ["M9", 285, 87], ["M9", 285, 89], ["M9", 285, 91], ["M9", 285, 93], ["M9", 285, 95], ["M9", 275, 85], ["M9", 337.5, 77], ["M9", 337.5, 79], ["M9", 337.5, 81], ["M9", 337.5, 83], ["M9", 337.5, 85], ["M9", 337.5, 87], ["M9", 337.5, 89], ["M9", 337.5, 91], ["M9", 337.5, 93], ["M9", 327.5, 79], ["M9", 327.5, 81], ["M9", 327.5, 83], ["M9", 327.5, 85], ["M9", 327.5, 87], ["M9", 327.5, 89], ["M9", 327.5, 91], ["M9", 345, 85], ["M9", 335, 75], ["M9", 335, 77], ["M9", 335, 79], ["M9", 335, 81], ["M9", 335, 83], ["M9", 335, 85], ["M9", 335, 87], ["M9", 335, 89], ["M9", 335, 91], ["M9", 335, 93], ["M9", 335, 95], ["M9", 325, 85], ["M9", 387.5, 77], ["M9", 387.5, 79], ["M9", 387.5, 81], ["M9", 387.5, 83], ["M9", 387.5, 85], ["M9", 387.5, 87], ["M9", 387.5, 89], ["M9", 387.5, 91], ["M9", 387.5, 93], ["M9", 377.5, 79], ["M9", 377.5, 81], ["M9", 377.5, 83], ["M9", 377.5, 85], ["M9", 377.5, 87], ["M9", 377.5, 89], ["M9", 377.5, 91], ["M9", 395, 85], ["M9", 385, 75], ["M9", 385, 77], ["M9", 385, 79], ["M9", 385, 81], ["M9", 385, 83], ["M9", 385, 85], ["M9", 385, 87], ["M9", 385, 89], ["M9", 385, 91], ["M9", 385, 93], ["M9", 385, 95], ["M9", 375, 85], ["M9", 437.5, 77], ["M9", 437.5, 79], ["M9", 437.5, 81], ["M9", 437.5, 83], ["M9", 437.5, 85], ["M9", 437.5, 87], ["M9", 437.5, 89], ["M9", 437.5, 91], ["M9", 437.5, 93], ["M9", 427.5, 79], ["M9", 427.5, 81], ["M9", 427.5, 83], ["M9", 427.5, 85], ["M9", 427.5, 87], ["M9", 427.5, 89], ["M9", 427.5, 91], ["M9", 445, 85], ["M9", 435, 75], ["M9", 435, 77], ["M9", 435, 79], ["M9", 435, 81], ["M9", 435, 83], ["M9", 435, 85], ["M9", 435, 87], ["M9", 435, 89], ["M9", 435, 91], ["M9", 435, 93], ["M9", 435, 95], ["M9", 425, 85], ["M9", 487.5, 77], ["M9", 487.5, 79], ["M9", 487.5, 81], ["M9", 487.5, 83], ["M9", 487.5, 85], ["M9", 487.5, 87], ["M9", 487.5, 89], ["M9", 487.5, 91], ["M9", 487.5, 93], ["M9", 477.5, 79], ["M9", 477.5, 81], ["M9", 477.5, 83], ["M9", 477.5, 85], ["M9", 477.5, 87], ["M9", 477.5, 89], ["M9", 477.5, 91], ["M9", 495, 85], ["M9", 485, 75], ["M9", 485, 77], ["M9", 485, 79], ["M9", 485, 81], ["M9", 485, 83], ["M9", 485, 85], ["M9", 485, 87], ["M9", 485, 89], ["M9", 485, 91], ["M9", 485, 93], ["M9", 485, 95], ["M9", 475, 85], ["M9", 537.5, 77], ["M9", 537.5, 79], ["M9", 537.5, 81], ["M9", 537.5, 83], ["M9", 537.5, 85], ["M9", 537.5, 87], ["M9", 537.5, 89], ["M9", 537.5, 91], ["M9", 537.5, 93], ["M9", 527.5, 79], ["M9", 527.5, 81], ["M9", 527.5, 83], ["M9", 527.5, 85], ["M9", 527.5, 87], ["M9", 527.5, 89], ["M9", 527.5, 91], ["M9", 545, 85], ["M9", 535, 75], ["M9", 535, 77], ["M9", 535, 79], ["M9", 535, 81], ["M9", 535, 83], ["M9", 535, 85], ["M9", 535, 87], ["M9", 535, 89], ["M9", 535, 91], ["M9", 535, 93], ["M9", 535, 95], ["M9", 525, 85], ["M9", 587.5, 77], ["M9", 587.5, 79], ["M9", 587.5, 81], ["M9", 587.5, 83], ["M9", 587.5, 85], ["M9", 587.5, 87], ["M9", 587.5, 89], ["M9", 587.5, 91], ["M9", 587.5, 93], ["M9", 577.5, 79], ["M9", 577.5, 81], ["M9", 577.5, 83], ["M9", 577.5, 85], ["M9", 577.5, 87], ["M9", 577.5, 89], ["M9", 577.5, 91], ["M9", 595, 85], ["M9", 585, 75], ["M9", 585, 77], ["M9", 585, 79], ["M9", 585, 81], ["M9", 585, 83], ["M9", 585, 85], ["M9", 585, 87], ["M9", 585, 89], ["M9", 585, 91], ["M9", 585, 93], ["M9", 585, 95], ["M9", 575, 85], ["M9", 637.5, 77], ["M9", 637.5, 79], ["M9", 637.5, 81], ["M9", 637.5, 83], ["M9", 637.5, 85], ["M9", 637.5, 87], ["M9", 637.5, 89], ["M9", 637.5, 91], ["M9", 637.5, 93], ["M9", 627.5, 79], ["M9", 627.5, 81], ["M9", 627.5, 83], ["M9", 627.5, 85], ["M9", 627.5, 87], ["M9", 627.5, 89], ["M9", 627.5, 91], ["M9", 645, 85], ["M9", 635, 75], ["M9", 635, 77], ["M9", 635, 79], ["M9", 635, 81], ["M9", 635, 83], ["M9", 635, 85], ["M9", 635, 87], ["M9", 635, 89], ["M9", 635, 91], ["M9", 635, 93], ["M9", 635, 95], ["M9", 625, 85]]
# VSS: 39 bumps, 1094 points
power.sources.VSS = [["M9", 12.5, 2], ["M9", 12.5, 4], ["M9", 12.5, 6], ["M9", 12.5, 8], ["M9", 12.5, 10], ["M9", 12.5, 12], ["M9", 12.5, 14], ["M9", 12.5, 16], ["M9", 12.5, 18], ["M9", 20, 10], ["M9", 10, 0], ["M9", 10, 2], ["M9", 10, 4], ["M9", 10, 6], ["M9", 10, 8], ["M9", 10, 10], ["M9", 10, 12], ["M9", 10, 14], ["M9", 10, 16], ["M9", 10, 18], ["M9", 10, 20], ["M9", 62.5, 2], ["M9", 62.5, 4], ["M9", 62.5, 6], ["M9", 62.5, 8], ["M9", 62.5, 10], ["M9", 62.5, 12], ["M9", 62.5, 14], ["M9", 62.5, 16], ["M9", 62.5, 18], ["M9", 52.5, 4], ["M9", 52.5, 6], ["M9", 52.5, 8], ["M9", 52.5, 10], ["M9", 52.5, 12], ["M9", 52.5, 14], ["M9", 52.5, 16], ["M9", 70, 10], ["M9", 60, 0], ["M9", 60, 2], ["M9", 60, 4], ["M9", 60, 6], ["M9", 60, 8], ["M9", 60, 10], ["M9", 60, 12], ["M9", 60, 14], ["M9", 60, 16], ["M9", 60, 18], ["M9", 60, 20], ["M9", 50, 10], ["M9", 112.5, 2], ["M9", 112.5, 4], ["M9", 112.5, 6], ["M9", 112.5, 8], ["M9", 112.5, 10], ["M9", 112.5, 12], ["M9", 112.5, 14], ["M9", 112.5, 16], ["M9", 112.5, 18], ["M9", 102.5, 4], ["M9", 102.5, 6], ["M9", 102.5, 8], ["M9", 102.5, 10], ["M9", 102.5, 12], ["M9", 102.5, 14], ["M9", 102.5, 16], ["M9", 120, 10], ["M9", 110, 0], ["M9", 110, 2], ["M9", 110, 4], ["M9", 110, 6], ["M9", 110, 8], ["M9", 110, 10], ["M9", 110, 12], ["M9", 110, 14], ["M9", 110, 16], ["M9", 110, 18], ["M9", 110, 20], ["M9", 100, 10], ["M9", 162.5, 2], ["M9", 162.5, 4], ["M9", 162.5, 6], ["M9", 162.5, 8], ["M9", 162.5, 10], ["M9", 162.5, 12], ["M9", 162.5, 14], ["M9", 162.5, 16], ["M9", 162.5, 18], ["M9", 152.5, 4], ["M9", 152.5, 6], ["M9", 152.5, 8], ["M9", 152.5, 10], ["M9", 152.5, 12], ["M9", 152.5, 14], ["M9", 152.5, 16], ["M9", 170, 10], ["M9", 160, 0], ["M9", 160, 2], ["M9", 160, 4], ["M9", 160, 6], ["M9", 160, 8], ["M9", 160, 10], ["M9", 160, 12], ["M9", 160, 14], ["M9", 160, 16], ["M9", 160, 18], ["M9", 160, 20], ["M9", 150, 10], ["M9", 212.5, 2], ["M9", 212.5, 4], ["M9", 212.5, 6], ["M9", 212.5, 8], ["M9", 212.5, 10], ["M9", 212.5, 12], ["M9", 212.5, 14], ["M9", 212.5, 16], ["M9", 212.5, 18], ["M9", 202.5, 4], ["M9", 202.5, 6], ["M9", 202.5, 8], ["M9", 202.5, 10], ["M9", 202.5, 12], ["M9", 202.5, 14], ["M9", 202.5, 16], ["M9", 220, 10], ["M9", 210, 0], ["M9", 210, 2], ["M9", 210, 4], ["M9", 210, 6], ["M9", 210, 8], ["M9", 210, 10], ["M9", 210, 12], ["M9", 210, 14], ["M9", 210, 16], ["M9", 210, 18], ["M9", 210, 20], ["M9", 200, 10], ["M9", 262.5, 2], ["M9", 262.5, 4], ["M9", 262.5, 6], ["M9", 262.5, 8], ["M9", 262.5, 10], ["M9", 262.5, 12], ["M9", 262.5, 14], ["M9", 262.5, 16], ["M9", 262.5, 18], ["M9", 252.5, 4], ["M9", 252.5, 6], ["M9", 252.5, 8], ["M9", 252.5, 10], ["M9", 252.5, 12], ["M9", 252.5, 14], ["M9", 252.5, 16], ["M9", 270, 10], ["M9", 260, 0], ["M9", 260, 2], ["M9", 260, 4], ["M9", 260, 6], ["M9", 260, 8], ["M9", 260, 10], ["M9", 260, 12], ["M9", 260, 14], ["M9", 260, 16], ["M9", 260, 18], ["M9", 260, 20], ["M9", 250, 10], ["M9", 312.5, 2], ["M9", 312.5, 4], ["M9", 312.5, 6], ["M9", 312.5, 8], ["M9", 312.5, 10], ["M9", 312.5, 12], ["M9", 312.5, 14], ["M9", 312.5, 16], ["M9", 312.5, 18], ["M9", 302.5, 4], ["M9", 302.5, 6], ["M9", 302.5, 8], ["M9", 302.5, 10], ["M9", 302.5, 12], ["M9", 302.5, 14], ["M9", 302.5, 16], ["M9", 320, 10], ["M9", 310, 0], ["M9", 310, 2], ["M9", 310, 4], ["M9", 310, 6], ["M9", 310, 8], ["M9", 310, 10], ["M9", 310, 12], ["M9", 310, 14], ["M9", 310, 16], ["M9", 310, 18], ["M9", 310, 20], ["M9", 300, 10], ["M9", 362.5, 2], ["M9", 362.5, 4], ["M9", 362.5, 6], ["M9", 362.5, 8], ["M9", 362.5, 10], ["M9", 362.5, 12], ["M9", 362.5, 14], ["M9", 362.5, 16], ["M9", 362.5, 18], ["M9", 352.5, 4], ["M9", 352.5, 6], ["M9", 352.5, 8], ["M9", 352.5, 10], ["M9", 352.5, 12], ["M9", 352.5, 14], ["M9", 352.5, 16], ["M9", 370, 10], ["M9", 360, 0], ["M9", 360, 2], ["M9", 360, 4], ["M9", 360, 6], ["M9", 360, 8], ["M9", 360, 10], ["M9", 360, 12], ["M9", 360, 14], ["M9", 360, 16], ["M9", 360, 18], ["M9", 360, 20], ["M9", 350, 10], ["M9", 412.5, 2], ["M9", 412.5, 4], ["M9", 412.5, 6], ["M9", 412.5, 8], ["M9", 412.5, 10], ["M9", 412.5, 12], ["M9", 412.5, 14], ["M9", 412.5, 16], ["M9", 412.5, 18], ["M9", 402.5, 4], ["M9", 402.5, 6], ["M9", 402.5, 8], ["M9", 402.5, 10], ["M9", 402.5, 12], ["M9", 402.5, 14], ["M9", 402.5, 16], ["M9", 420, 10], ["M9", 410, 0], ["M9", 410, 2], ["M9", 410, 4], ["M9", 410, 6], ["M9", 410, 8], ["M9", 410, 10], ["M9", 410, 12], ["M9", 410, 14], ["M9", 410, 16], ["M9", 410, 18], ["M9", 410, 20], ["M9", 400, 10], ["M9", 462.5, 2], ["M9", 462.5, 4], ["M9", 462.5, 6], ["M9", 462.5, 8], ["M9", 462.5, 10], ["M9", 462.5, 12], ["M9", 462.5, 14], ["M9", 462.5, 16], ["M9", 462.5, 18], ["M9", 452.5, 4], ["M9", 452.5, 6], ["M9", 452.5, 8], ["M9", 452.5, 10], ["M9", 452.5, 12], ["M9", 452.5, 14], ["M9", 452.5, 16], ["M9", 470, 10], ["M9", 460, 0], ["M9", 460, 2], ["M9", 460, 4], ["M9", 460, 6], ["M9", 460, 8], ["M9", 460, 10], ["M9", 460, 12], ["M9", 460, 14], ["M9", 460, 16], ["M9", 460, 18], ["M9", 460, 20], ["M9", 450, 10], ["M9", 512.5, 2], ["M9", 512.5, 4], ["M9", 512.5, 6], ["M9", 512.5, 8], ["M9", 512.5, 10], ["M9", 512.5, 12], ["M9", 512.5, 14], ["M9", 512.5, 16], ["M9", 512.5, 18], ["M9", 502.5, 4], ["M9", 502.5, 6], ["M9", 502.5, 8], ["M9", 502.5, 10], ["M9", 502.5, 12], ["M9", 502.5, 14], ["M9", 502.5, 16], ["M9", 520, 10], ["M9", 510, 0], ["M9", 510, 2], ["M9", 510, 4], ["M9", 510, 6], ["M9", 510, 8], ["M9", 510, 10], ["M9", 510, 12], ["M9", 510, 14], ["M9", 510, 16], ["M9", 510, 18], ["M9", 510, 20], ["M9", 500, 10], ["M9", 562.5, 2], ["M9", 562.5, 4], ["M9", 562.5, 6], ["M9", 562.5, 8], ["M9", 562.5, 10], ["M9", 562.5, 12], ["M9", 562.5, 14], ["M9", 562.5, 16], ["M9", 562.5, 18], ["M9", 552.5, 4], ["M9", 552.5, 6], ["M9", 552.5, 8], ["M9", 552.5, 10], ["M9", 552.5, 12], ["M9", 552.5, 14], ["M9", 552.5, 16], ["M9", 570, 10], ["M9", 560, 0], ["M9", 560, 2], ["M9", 560, 4], ["M9", 560, 6], ["M9", 560, 8], ["M9", 560, 10], ["M9", 560, 12], ["M9", 560, 14], ["M9", 560, 16], ["M9", 560, 18], ["M9", 560, 20], ["M9", 550, 10], ["M9", 612.5, 2], ["M9", 612.5, 4], ["M9", 612.5, 6], ["M9", 612.5, 8], ["M9", 612.5, 10], ["M9", 612.5, 12], ["M9", 612.5, 14], ["M9", 612.5, 16], ["M9", 612.5, 18], ["M9", 602.5, 4], ["M9", 602.5, 6], ["M9", 602.5, 8], ["M9", 602.5, 10], ["M9", 602.5, 12], ["M9", 602.5, 14], ["M9", 602.5, 16], ["M9", 620, 10], ["M9", 610, 0], ["M9", 610, 2], ["M9", 610, 4], ["M9", 610, 6], ["M9", 610, 8], ["M9", 610, 10], ["M9", 610, 12], ["M9", 610, 14], ["M9", 610, 16], ["M9", 610, 18], ["M9", 610, 20], ["M9", 600, 10], ["M9", 12.5, 52], ["M9", 12.5, 54], ["M9", 12.5, 56], ["M9", 12.5, 58], ["M9", 12.5, 60], ["M9", 12.5, 62], ["M9", 12.5, 64], ["M9", 12.5, 66], ["M9", 12.5, 68], ["M9", 20, 60], ["M9", 10, 50], ["M9", 10, 52], ["M9", 10, 54], ["M9", 10, 56], ["M9", 10, 58], ["M9", 10, 60], ["M9", 10, 62], ["M9", 10, 64], ["M9", 10, 66], ["M9", 10, 68], ["M9", 10, 70], ["M9", 62.5, 52], ["M9", 62.5, 54], ["M9", 62.5, 56], ["M9", 62.5, 58], ["M9", 62.5, 60], ["M9", 62.5, 62], ["M9", 62.5, 64], ["M9", 62.5, 66], ["M9", 62.5, 68], ["M9", 52.5, 54], ["M9", 52.5, 56], ["M9", 52.5, 58], ["M9", 52.5, 60], ["M9", 52.5, 62], ["M9", 52.5, 64], ["M9", 52.5, 66], ["M9", 70, 60], ["M9", 60, 50], ["M9", 60, 52], ["M9", 60, 54], ["M9", 60, 56], ["M9", 60, 58], ["M9", 60, 60], ["M9", 60, 62], ["M9", 60, 64], ["M9", 60, 66], ["M9", 60, 68], ["M9", 60, 70], ["M9", 50, 60], ["M9", 112.5, 52], ["M9", 112.5, 54], ["M9", 112.5, 56], ["M9", 112.5, 58], ["M9", 112.5, 60], ["M9", 112.5, 62], ["M9", 112.5, 64], ["M9", 112.5, 66], ["M9", 112.5, 68], ["M9", 102.5, 54], ["M9", 102.5, 56], ["M9", 102.5, 58], ["M9", 102.5, 60], ["M9", 102.5, 62], ["M9", 102.5, 64], ["M9", 102.5, 66], ["M9", 120, 60], ["M9", 110, 50], ["M9", 110, 52], ["M9", 110, 54], ["M9", 110, 56], ["M9", 110, 58], ["M9", 110, 60], ["M9", 110, 62], ["M9", 110, 64], ["M9", 110, 66], ["M9", 110, 68], ["M9", 110, 70], ["M9", 100, 60], ["M9", 162.5, 52], ["M9", 162.5, 54], ["M9", 162.5, 56], ["M9", 162.5, 58], ["M9", 162.5, 60], ["M9", 162.5, 62], ["M9", 162.5, 64], ["M9", 162.5, 66], ["M9", 162.5, 68], ["M9", 152.5, 54], ["M9", 152.5, 56], ["M9", 152.5, 58], ["M9", 152.5, 60], ["M9", 152.5, 62], ["M9", 152.5, 64], ["M9", 152.5, 66], ["M9", 170, 60], ["M9", 160, 50], ["M9", 160, 52], ["M9", 160, 54], ["M9", 160, 56], ["M9", 160, 58], ["M9", 160, 60], ["M9", 160, 62], ["M9", 160, 64], ["M9", 160, 66], ["M9", 160, 68], ["M9", 160, 70], ["M9", 150, 60], ["M9", 212.5, 52], ["M9", 212.5, 54], ["M9", 212.5, 56], ["M9", 212.5, 58], ["M9", 212.5, 60], ["M9", 212.5, 62], ["M9", 212.5, 64], ["M9", 212.5, 66], ["M9", 212.5, 68], ["M9", 202.5, 54], ["M9", 202.5, 56], ["M9", 202.5, 58], ["M9", 202.5, 60], ["M9", 202.5, 62], ["M9", 202.5, 64], ["M9", 202.5, 66], ["M9", 220, 60], ["M9", 210, 50], ["M9", 210, 52], ["M9", 210, 54], ["M9", 210, 56], ["M9", 210, 58], ["M9", 210, 60], ["M9", 210, 62], ["M9", 210, 64], ["M9", 210, 66], ["M9", 210, 68], ["M9", 210, 70], ["M9", 200, 60], ["M9", 262.5, 52], ["M9", 262.5, 54], ["M9", 262.5, 56], ["M9", 262.5, 58], ["M9", 262.5, 60], ["M9", 262.5, 62], ["M9", 262.5, 64], ["M9", 262.5, 66], ["M9", 262.5, 68], ["M9", 252.5, 54], ["M9", 252.5, 56], ["M9", 252.5, 58], ["M9", 252.5, 60], ["M9", 252.5, 62], ["M9", 252.5, 64], ["M9", 252.5, 66], ["M9", 270, 60], ["M9", 260, 50], ["M9", 260, 52], ["M9", 260, 54], ["M9", 260, 56], ["M9", 260, 58], ["M9", 260, 60], ["M9", 260, 62], ["M9", 260, 64], ["M9", 260, 66], ["M9", 260, 68], ["M9", 260, 70], ["M9", 250, 60], ["M9", 312.5, 52], ["M9", 312.5, 54], ["M9", 312.5, 56], ["M9", 312.5, 58], ["M9", 312.5, 60], ["M9", 312.5, 62], ["M9", 312.5, 64], ["M9", 312.5, 66], ["M9", 312.5, 68], ["M9", 302.5, 54], ["M9", 302.5, 56], ["M9", 302.5, 58], ["M9", 302.5, 60], ["M9", 302.5, 62], ["M9", 302.5, 64], ["M9", 302.5, 66], ["M9", 320, 60], ["M9", 310, 50], ["M9", 310, 52], ["M9", 310, 54], ["M9", 310, 56], ["M9", 310, 58], ["M9", 310, 60], ["M9", 310, 62], ["M9", 310, 64], ["M9", 310, 66], ["M9", 310, 68], ["M9", 310, 70], ["M9", 300, 60], ["M9", 362.5, 52], ["M9", 362.5, 54], ["M9", 362.5, 56], ["M9", 362.5, 58], ["M9", 362.5, 60], ["M9", 362.5, 62], ["M9", 362.5, 64], ["M9", 362.5, 66], ["M9", 362.5, 68], ["M9", 352.5, 54], ["M9", 352.5, 56], ["M9", 352.5, 58], ["M9", 352.5, 60], ["M9", 352.5, 62], ["M9", 352.5, 64], ["M9", 352.5, 66], ["M9", 370, 60], ["M9", 360, 50], ["M9", 360, 52], ["M9", 360, 54], ["M9", 360, 56], ["M9", 360, 58], ["M9", 360, 60], ["M9", 360, 62], ["M9", 360, 64], ["M9", 360, 66], ["M9", 360, 68], ["M9", 360, 70], ["M9", 350, 60], ["M9", 412.5, 52], ["M9", 412.5, 54], ["M9", 412.5, 56], ["M9", 412.5, 58], ["M9", 412.5, 60], ["M9", 412.5, 62], ["M9", 412.5, 64], ["M9", 412.5, 66], ["M9", 412.5, 68], ["M9", 402.5, 54], ["M9", 402.5, 56], ["M9", 402.5, 58], ["M9", 402.5, 60], ["M9", 402.5, 62], ["M9", 402.5, 64], ["M9", 402.5, 66], ["M9", 420, 60], ["M9", 410, 50], ["M9", 410, 52], ["M9", 410, 54], ["M9", 410, 56], ["M9", 410, 58], ["M9", 410, 60], ["M9", 410, 62], ["M9", 410, 64], ["M9", 410, 66], ["M9", 410, 68], ["M9", 410, 70], ["M9", 400, 60], ["M9", 462.5, 52], ["M9", 462.5, 54], ["M9", 462.5, 56], ["M9", 462.5, 58], ["M9", 462.5, 60], ["M9", 462.5, 62], ["M9", 462.5, 64], ["M9", 462.5, 66], ["M9", 462.5, 68], ["M9", 452.5, 54], ["M9", 452.5, 56], ["M9", 452.5, 58], ["M9", 452.5, 60], ["M9", 452.5, 62], ["M9", 452.5, 64], ["M9", 452.5, 66], ["M9", 470, 60], ["M9", 460, 50], ["M9", 460, 52], ["M9", 460, 54], ["M9", 460, 56], ["M9", 460, 58], ["M9", 460, 60], ["M9", 460, 62], ["M9", 460, 64], ["M9", 460, 66], ["M9", 460, 68], ["M9", 460, 70], ["M9", 450, 60], ["M9", 512.5, 52], ["M9", 512.5, 54], ["M9", 512.5, 56], ["M9", 512.5, 58], ["M9", 512.5, 60], ["M9", 512.5, 62], ["M9", 512.5, 64], ["M9", 512.5, 66], ["M9", 512.5, 68], ["M9", 502.5, 54], ["M9", 502.5, 56], ["M9", 502.5, 58], ["M9", 502.5, 60], ["M9", 502.5, 62], ["M9", 502.5, 64], ["M9", 502.5, 66], ["M9", 520, 60], ["M9", 510, 50], ["M9", 510, 52], ["M9", 510, 54], ["M9", 510, 56], ["M9", 510, 58], ["M9", 510, 60], ["M9", 510, 62], ["M9", 510, 64], ["M9", 510, 66], ["M9", 510, 68], ["M9", 510, 70], ["M9", 500, 60], ["M9", 562.5, 52], ["M9", 562.5, 54], ["M9", 562.5, 56], ["M9", 562.5, 58], ["M9", 562.5, 60], ["M9", 562.5, 62], ["M9", 562.5, 64], ["M9", 562.5, 66], ["M9", 562.5, 68], ["M9", 552.5, 54], ["M9", 552.5, 56], ["M9", 552.5, 58], ["M9", 552.5, 60], ["M9", 552.5, 62], ["M9", 552.5, 64], ["M9", 552.5, 66], ["M9", 570, 60], ["M9", 560, 50], ["M9", 560, 52], ["M9", 560, 54], ["M9", 560, 56], ["M9", 560, 58], ["M9", 560, 60], ["M9", 560, 62], ["M9", 560, 64], ["M9", 560, 66], ["M9", 560, 68], ["M9", 560, 70], ["M9", 550, 60], ["M9", 612.5, 52], ["M9", 612.5, 54], ["M9", 612.5, 56], ["M9", 612.5, 58], ["M9", 612.5, 60], ["M9", 612.5, 62], ["M9", 612.5, 64], ["M9", 612.5, 66], ["M9", 612.5, 68], ["M9", 602.5, 54], ["M9", 602.5, 56], ["M9", 602.5, 58], ["M9", 602.5, 60], ["M9", 602.5, 62], ["M9", 602.5, 64], ["M9", 602.5, 66], ["M9", 620, 60], ["M9", 610, 50], ["M9", 610, 52], ["M9", 610, 54], ["M9", 610, 56], ["M9", 610, 58], ["M9", 610, 60], ["M9", 610, 62], ["M9", 610, 64], ["M9", 610, 66], ["M9", 610, 68], ["M9", 610, 70], ["M9", 600, 60], ["M9", 12.5, 102], ["M9", 12.5, 104], ["M9", 12.5, 106], ["M9", 12.5, 108], ["M9", 12.5, 110], ["M9", 12.5, 112], ["M9", 12.5, 114], ["M9", 12.5, 116], ["M9", 12.5, 118], ["M9", 20, 110], ["M9", 10, 100], ["M9", 10, 102], ["M9", 10, 104], ["M9", 10, 106], ["M9", 10, 108], ["M9", 10, 110], ["M9", 10, 112], ["M9", 10, 114], ["M9", 10, 116], ["M9", 10, 118], ["M9", 62.5, 102], ["M9", 62.5, 104], ["M9", 62.5, 106], ["M9", 62.5, 108], ["M9", 62.5, 110], ["M9", 62.5, 112], ["M9", 62.5, 114], ["M9", 62.5, 116], ["M9", 62.5, 118], ["M9", 52.5, 104], ["M9", 52.5, 106], ["M9", 52.5, 108], ["M9", 52.5, 110], ["M9", 52.5, 112], ["M9", 52.5, 114], ["M9", 52.5, 116], ["M9", 70, 110], ["M9", 60, 100], ["M9", 60, 102], ["M9", 60, 104], ["M9", 60, 106], ["M9", 60, 108], ["M9", 60, 110], ["M9", 60, 112], ["M9", 60, 114], ["M9", 60, 116], ["M9", 60, 118], ["M9", 50, 110], ["M9", 112.5, 102], ["M9", 112.5, 104], ["M9", 112.5, 106], ["M9", 112.5, 108], ["M9", 112.5, 110], ["M9", 112.5, 112], ["M9", 112.5, 114], ["M9", 112.5, 116], ["M9", 112.5, 118], ["M9", 102.5, 104], ["M9", 102.5, 106], ["M9", 102.5, 108], ["M9", 102.5, 110], ["M9", 102.5, 112], ["M9", 102.5, 114], ["M9", 102.5, 116], ["M9", 120, 110], ["M9", 110, 100], ["M9", 110, 102], ["M9", 110, 104], ["M9", 110, 106], ["M9", 110, 108], ["M9", 110, 110], ["M9", 110, 112], ["M9", 110, 114], ["M9", 110, 116], ["M9", 110, 118], ["M9", 100, 110], ["M9", 162.5, 102], ["M9", 162.5, 104], ["M9", 162.5, 106], ["M9", 162.5, 108], ["M9", 162.5, 110], ["M9", 162.5, 112], ["M9", 162.5, 114], ["M9", 162.5, 116], ["M9", 162.5, 118], ["M9", 152.5, 104], ["M9", 152.5, 106], ["M9", 152.5, 108], ["M9", 152.5, 110], ["M9", 152.5, 112], ["M9", 152.5, 114], ["M9", 152.5, 116], ["M9", 170, 110], ["M9", 160, 100], ["M9", 160, 102], ["M9", 160, 104], ["M9", 160, 106], ["M9", 160, 108], ["M9", 160, 110], ["M9", 160, 112], ["M9", 160, 114], ["M9", 160, 116], ["M9", 160, 118], ["M9", 150, 110], ["M9", 212.5, 102], ["M9", 212.5, 104], ["M9", 212.5, 106], ["M9", 212.5, 108], ["M9", 212.5, 110], ["M9", 212.5, 112], ["M9", 212.5, 114], ["M9", 212.5, 116], ["M9", 212.5, 118], ["M9", 202.5, 104], ["M9", 202.5, 106], ["M9", 202.5, 108], ["M9", 202.5, 110], ["M9", 202.5, 112], ["M9", 202.5, 114], ["M9", 202.5, 116], ["M9", 220, 110], ["M9", 210, 100], ["M9", 210, 102], ["M9", 210, 104], ["M9", 210, 106], ["M9", 210, 108], ["M9", 210, 110], ["M9", 210, 112], ["M9", 210, 114], ["M9", 210, 116], ["M9", 210, 118], ["M9", 200, 110], ["M9", 262.5, 102], ["M9", 262.5, 104], ["M9", 262.5, 106], ["M9", 262.5, 108], ["M9", 262.5, 110], ["M9", 262.5, 112], ["M9", 262.5, 114], ["M9", 262.5, 116], ["M9", 262.5, 118], ["M9", 252.5, 104], ["M9", 252.5, 106], ["M9", 252.5, 108], ["M9", 252.5, 110], ["M9", 252.5, 112], ["M9", 252.5, 114], ["M9", 252.5, 116], ["M9", 270, 110], ["M9", 260, 100], ["M9", 260, 102], ["M9", 260, 104], ["M9", 260, 106], ["M9", 260, 108], ["M9", 260, 110], ["M9", 260, 112], ["M9", 260, 114], ["M9", 260, 116], ["M9", 260, 118], ["M9", 250, 110], ["M9", 312.5, 102], ["M9", 312.5, 104], ["M9", 312.5, 106], ["M9", 312.5, 108], ["M9", 312.5, 110], ["M9", 312.5, 112], ["M9", 312.5, 114], ["M9", 312.5, 116], ["M9", 312.5, 118], ["M9", 302.5, 104], ["M9", 302.5, 106], ["M9", 302.5, 108], ["M9", 302.5, 110], ["M9", 302.5, 112], ["M9", 302.5, 114], ["M9", 302.5, 116], ["M9", 320, 110], ["M9", 310, 100], ["M9", 310, 102], ["M9", 310, 104], ["M9", 310, 106], ["M9", 310, 108], ["M9", 310, 110], ["M9", 310, 112], ["M9", 310, 114], ["M9", 310, 116], ["M9", 310, 118], ["M9", 300, 110], ["M9", 362.5, 102], ["M9", 362.5, 104], ["M9", 362.5, 106], ["M9", 362.5, 108], ["M9", 362.5, 110], ["M9", 362.5, 112], ["M9", 362.5, 114], ["M9", 362.5, 116], ["M9", 362.5, 118], ["M9", 352.5, 104], ["M9", 352.5, 106], ["M9", 352.5, 108], ["M9", 352.5, 110], ["M9", 352.5, 112], ["M9", 352.5, 114], ["M9", 352.5, 116], ["M9", 370, 110], ["M9", 360, 100], ["M9", 360, 102], ["M9", 360, 104], ["M9", 360, 106], ["M9", 360, 108], ["M9", 360, 110], ["M9", 360, 112], ["M9", 360, 114], ["M9", 360, 116], ["M9", 360, 118], ["M9", 350, 110], ["M9", 412.5, 102], ["M9", 412.5, 104], ["M9", 412.5, 106], ["M9", 412.5, 108], ["M9", 412.5, 110], ["M9", 412.5, 112], ["M9", 412.5, 114], ["M9", 412.5, 116], ["M9", 412.5, 118], ["M9", 402.5, 104], ["M9", 402.5, 106], ["M9", 402.5, 108], ["M9", 402.5, 110], ["M9", 402.5, 112], ["M9", 402.5, 114], ["M9", 402.5, 116], ["M9", 420, 110], ["M9", 410, 100], ["M9", 410, 102], ["M9", 410, 104], ["M9", 410, 106], ["M9", 410, 108], ["M9", 410, 110], ["M9", 410, 112], ["M9", 410, 114], ["M9", 410, 116], ["M9", 410, 118], ["M9", 400, 110], ["M9", 462.5, 102], ["M9", 462.5, 104], ["M9", 462.5, 106], ["M9", 462.5, 108], ["M9", 462.5, 110], ["M9", 462.5, 112], ["M9", 462.5, 114], ["M9", 462.5, 116], ["M9", 462.5, 118], ["M9", 452.5, 104], ["M9", 452.5, 106], ["M9", 452.5, 108], ["M9", 452.5, 110], ["M9", 452.5, 112], ["M9", 452.5, 114], ["M9", 452.5, 116], ["M9", 470, 110], ["M9", 460, 100], ["M9", 460, 102], ["M9", 460, 104], ["M9", 460, 106], ["M9", 460, 108], ["M9", 460, 110], ["M9", 460, 112], ["M9", 460, 114], ["M9", 460, 116], ["M9", 460, 118], ["M9", 450, 110], ["M9", 512.5, 102], ["M9", 512.5, 104], ["M9", 512.5, 106], ["M9", 512.5, 108], ["M9", 512.5, 110], ["M9", 512.5, 112], ["M9", 512.5, 114], ["M9", 512.5, 116], ["M9", 512.5, 118], ["M9", 502.5, 104], ["M9", 502.5, 106], ["M9", 502.5, 108], ["M9", 502.5, 110], ["M9", 502.5, 112], ["M9", 502.5, 114], ["M9", 502.5, 116], ["M9", 520, 110], ["M9", 510, 100], ["M9", 510, 102], ["M9", 510, 104], ["M9", 510, 106], ["M9", 510, 108], ["M9", 510, 110], ["M9", 510, 112], ["M9", 510, 114], ["M9", 510, 116], ["M9", 510, 118], ["M9", 500, 110], ["M9", 562.5, 102], ["M9", 562.5, 104], ["M9", 562.5, 106], ["M9", 562.5, 108], ["M9", 562.5, 110], ["M9", 562.5, 112], ["M9", 562.5, 114], ["M9", 562.5, 116], ["M9", 562.5, 118], ["M9", 552.5, 104], ["M9", 552.5, 106], ["M9", 552.5, 108], ["M9", 552.5, 110], ["M9", 552.5, 112], ["M9", 552.5, 114], ["M9", 552.5, 116], ["M9", 570, 110], ["M9", 560, 100], ["M9", 560, 102], ["M9", 560, 104], ["M9", 560, 106], ["M9", 560, 108], ["M9", 560, 110], ["M9", 560, 112], ["M9", 560, 114], ["M9", 560, 116], ["M9", 560, 118], ["M9", 550, 110], ["M9", 612.5, 102], ["M9", 612.5, 104], ["M9", 612.5, 106], ["M9", 612.5, 108], ["M9", 612.5, 110], ["M9", 612.5, 112], ["M9", 612.5, 114], ["M9", 612.5, 116], ["M9", 612.5, 118], ["M9", 602.5, 104], ["M9", 602.5, 106], ["M9", 602.5, 108], ["M9", 602.5, 110], ["M9", 602.5, 112], ["M9", 602.5, 114], ["M9", 602.5, 116], ["M9", 620, 110], ["M9", 610, 100], ["M9", 610, 102], ["M9", 610, 104], ["M9", 610, 106], ["M9", 610, 108], ["M9", 610, 110], ["M9", 610, 112], ["M9", 610, 114], ["M9", 610, 116], ["M9", 610, 118], ["M9", 600, 110]]
