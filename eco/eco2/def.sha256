eecbb5f32ff7a767f9dd2f7b9cc68cc5edbdb716a46c6984707f604b34f16756  release 1.4 (ECO 2 in metal on release 1.3), runs eco2-2 and eco2-7
