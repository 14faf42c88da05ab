57fc9f7ef5ac42e6923e2ce711f338f7acf2fadf1654a1b772c342d21d8732d3  release 1.1 (ECO 1), run eco1-4
