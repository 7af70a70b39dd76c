# SHA-256 of the release 1.0 GDS (sign-off run S9, release run R1); make check-release-1.0 compares the rebuilt one
baa9601073c1545ea48fd1990a83cb148d645601ab3541272e5f954bd6cccbd4  final.gds
